module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // the pin is sampled as data because no scan flop of the library has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  assign rst_out_n = stage2_q;

endmodule
