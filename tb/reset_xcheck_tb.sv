`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         clk_adc = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic [1:0]   adc_l1_i = 2'b00;
  logic [1:0]   adc_l1_q = 2'b01;
  logic [1:0]   adc_l2_i = 2'b10;
  logic [1:0]   adc_l2_q = 2'b11;
  logic [1:0]   adc_l5_i = 2'b01;
  logic [1:0]   adc_l5_q = 2'b00;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         obs_valid;
  logic [127:0] obs_data;
  logic         obs_ready = 1'b1;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         epoch_strobe = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  trk_top dut (
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_l1_i     (adc_l1_i),
    .adc_l1_q     (adc_l1_q),
    .adc_l2_i     (adc_l2_i),
    .adc_l2_q     (adc_l2_q),
    .adc_l5_i     (adc_l5_i),
    .adc_l5_q     (adc_l5_q),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .obs_valid    (obs_valid),
    .obs_data     (obs_data),
    .obs_ready    (obs_ready),
    .clk          (clk),
    .rst_n        (rst_n),
    .epoch_strobe (epoch_strobe),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // real periods
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // the sample clock runs fast so that two blocks pass in a short run
  always begin
    #1.0 clk_adc = 1'b1;
    #1.0 clk_adc = 1'b0;
  end

  always begin
    #5.0 clk_reg = 1'b1;
    #5.0 clk_reg = 1'b0;
  end

  // sample codes keep moving so that the packer sees traffic
  always @(negedge clk_adc) begin
    {adc_l1_i, adc_l1_q, adc_l2_i, adc_l2_q, adc_l5_i, adc_l5_q} <= {adc_l1_q, adc_l2_i, adc_l2_q, adc_l5_i,
                                                                     adc_l5_q, adc_l1_i ^ adc_l2_q};
  end

  int errors = 0;
  int records = 0;
  bit checking = 1'b0;

  task automatic miss(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISS at %0t ps: %s", $time, message);
      $error("%s", message);
    end
  endtask

  // control outputs, every cycle once all resets have acted
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(obs_valid)) begin
        miss("obs_valid is unknown");
      end
      if ($isunknown(scan_out)) begin
        miss($sformatf("scan_out is unknown (%b)", scan_out));
      end
      if (obs_valid === 1'b1 && $isunknown(obs_data)) begin
        miss($sformatf("obs_data is unknown while obs_valid is high (%h)", obs_data));
      end
      if (obs_valid === 1'b1 && obs_ready === 1'b1) begin
        records++;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        miss("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        miss($sformatf("reg_rdata is unknown while reg_ack is high (%h)", reg_rdata));
      end
    end
  end

  // C/A on L1 at the nominal code rate, a small carrier rate, spacing 16
  function automatic logic [31:0] channel_word(input int register);
    case (register)
      1: return 32'd1000;
      3: return 32'd53687091;
      5: return (32'h0DF << 10) | 32'h3FF;
      6: return 32'h0DF;
      7: return 32'd4 | (32'd16 << 27);
      default: return 32'h0;
    endcase
  endfunction

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    int cycles;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 2000) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      miss($sformatf("no acknowledge for address %h", addr));
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 2000) begin
      @(negedge clk_reg);
      cycles++;
    end
  endtask

  initial begin
    // all three resets held long enough for every synchronizer and state machine
    #400;
    if ($isunknown({reg_ack, obs_valid, scan_out})) begin
      miss("a control output is unknown at the end of reset");
    end
    rst_reg_n = 1'b1;
    #30;
    rst_adc_n = 1'b1;
    #50;
    rst_n = 1'b1;

    // outputs judged from the first clk_reg cycle after the last release
    @(posedge clk_reg);
    checking = 1'b1;
    if ($isunknown({reg_ack, obs_valid, scan_out})) begin
      miss("a control output is unknown right after reset");
    end

    // registers in flops, then channel 5 of each partition on SRAMs that nothing has written
    access(1'b0, 16'h0010, 32'h0);
    access(1'b0, 16'h8000, 32'h0);
    access(1'b0, 16'h8010, 32'h0);
    access(1'b1, 16'h8006, 32'h1);
    for (int part = 0; part < 4; part++) begin
      for (int register = 0; register < 8; register++) begin
        access(1'b1, 16'(part * 4096 + 5 * 64 + register), channel_word(register));
      end
      access(1'b1, 16'(part * 4096 + 5 * 64 + 8), 32'h1);
      access(1'b0, 16'(part * 4096 + 5 * 64 + 8), 32'h0);
    end

    // epochs in two blocks, and the records of the first
    repeat (2) begin
      @(negedge clk);
      epoch_strobe = 1'b1;
      repeat (3) @(negedge clk);
      epoch_strobe = 1'b0;
      #4096;
    end
    #6000;
    if (records < 4) begin
      miss($sformatf("only %0d records left the observation port", records));
    end

    if (errors == 0) begin
      $display("records: %0d", records);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d misses)", errors);
    end
    $finish;
  end

endmodule
