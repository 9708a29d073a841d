`timescale 1ns/1ps

module scan_shift;
  `include "chains.svh"

  localparam int SHIFTS = 2 * LONGEST + 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][SHIFTS];
  int checks = 0;
  int mismatches = 0;

  `include "dut.svh"

  // every clock of the level runs at the 10 ns shift period
  always #5 clock = ~clock;

  // a bit is driven on each falling edge and must appear at the far end of its chain once the
  // chain's length of rising edges has passed
  initial begin
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          checks++;
          if (scan_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERT[chain])) begin
            if (mismatches < 10) begin
              $display("chain %0d: shift %0d gives %b", chain, shift, scan_out[chain]);
            end
            mismatches++;
          end
        end
        pattern[chain][shift] = 1'($urandom);
        scan_in[chain] = pattern[chain][shift];
      end
    end
    $display("scan shift: %0d chains of %0d to %0d flops, %0d bits checked at the far end, %0d mismatches: %s",
             CHAINS, SHORTEST, LONGEST, checks, mismatches, mismatches == 0 && checks > 0 ? "pass" : "FAIL");
    if (mismatches != 0 || checks == 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end
endmodule
