module acc (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [4:0]   tap_zero [trk_pkg::LANES],
  input  logic [4:0]   tap_negative [trk_pkg::LANES],
  input  logic [4:0]   wiped_i [trk_pkg::LANES],
  input  logic [4:0]   wiped_q [trk_pkg::LANES],
  input  logic         total_valid,
  input  logic         add_valid,
  input  logic         add_epoch,

  input  logic         load,
  input  logic         load_clear,
  input  logic [255:0] load_data,

  output logic [239:0] sums,
  output logic [15:0]  epoch_count,
  output logic         dump,
  output logic [239:0] dump_sums,
  output logic [15:0]  dump_count
);

  import trk_pkg::*;

  logic       total_clk;
  logic       sum_clk;
  logic [7:0] totals [10];

  clk_gate u_total_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_valid | load),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // tap products and the lane trees
  always_ff @(posedge total_clk) begin
    for (int k = 0; k < 5; k++) begin
      logic [7:0] total_i;
      logic [7:0] total_q;
      total_i = 8'd0;
      total_q = 8'd0;
      for (int j = 0; j < LANES; j++) begin
        logic [7:0] value_i;
        logic [7:0] value_q;
        value_i = {{3{wiped_i[j][4]}}, wiped_i[j]};
        value_q = {{3{wiped_q[j][4]}}, wiped_q[j]};
        if (tap_zero[j][k]) begin
          value_i = 8'd0;
          value_q = 8'd0;
        end else if (tap_negative[j][k]) begin
          value_i = -value_i;
          value_q = -value_q;
        end
        total_i = total_i + value_i;
        total_q = total_q + value_q;
      end
      totals[2*k] <= total_i;
      totals[2*k + 1] <= total_q;
    end
  end

  // the epoch word opens a new integration, so the sums before it leave as the dump
  always_ff @(posedge sum_clk) begin
    if (load) begin
      if (load_clear) begin
        sums <= '0;
        epoch_count <= 16'd0;
      end else begin
        sums <= load_data[239:0];
        epoch_count <= load_data[255:240];
      end
    end else begin
      for (int a = 0; a < 10; a++) begin
        if (add_epoch) begin
          sums[24*a +: 24] <= {{16{totals[a][7]}}, totals[a]};
        end else begin
          sums[24*a +: 24] <= sums[24*a +: 24] + {{16{totals[a][7]}}, totals[a]};
        end
      end
      if (add_epoch) begin
        epoch_count <= epoch_count + 16'd1;
      end
    end
  end

  assign dump = add_valid && add_epoch;
  assign dump_sums = sums;
  assign dump_count = epoch_count;

endmodule
