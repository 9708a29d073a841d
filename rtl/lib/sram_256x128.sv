module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic [127:0] rdata_q;

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // output register beside the pins
  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

endmodule
