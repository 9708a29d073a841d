module lane (
  input  logic        phase_clk,
  input  logic        tap_clk,

  input  logic [31:0] code_phase,
  input  logic [32:0] code_offset,
  input  logic [31:0] carr_phase,
  input  logic [31:0] carr_offset,
  input  logic [3:0]  sample,

  input  logic [4:0]  spacing,
  input  logic [5:0]  window,
  input  logic [5:0]  window_zero,

  output logic [4:0]  tap_zero,
  output logic [4:0]  tap_negative,
  output logic [4:0]  wiped_i,
  output logic [4:0]  wiped_q
);

  logic [33:0] code_position;
  logic [31:0] carr_position;
  logic [6:0]  code_top;
  logic [2:0]  octant;
  logic [3:0]  sample_q;

  // lane phases, only the top bits are kept
  assign code_position = {2'b00, code_phase} + {1'b0, code_offset};
  assign carr_position = carr_phase + carr_offset;

  always_ff @(posedge phase_clk) begin
    code_top <= code_position[33:27];
    octant <= carr_position[31:29];
    sample_q <= sample;
  end

  // eight-phase table
  logic signed [2:0] cosine;
  logic signed [2:0] sine;

  always_comb begin
    case (octant)
      3'd0: cosine = 3'sd2;
      3'd1: cosine = 3'sd1;
      3'd2: cosine = -3'sd1;
      3'd3: cosine = -3'sd2;
      3'd4: cosine = -3'sd2;
      3'd5: cosine = -3'sd1;
      3'd6: cosine = 3'sd1;
      default: cosine = 3'sd2;
    endcase
  end

  always_comb begin
    case (octant)
      3'd0: sine = 3'sd1;
      3'd1: sine = 3'sd2;
      3'd2: sine = 3'sd2;
      3'd3: sine = 3'sd1;
      3'd4: sine = -3'sd1;
      3'd5: sine = -3'sd2;
      3'd6: sine = -3'sd2;
      default: sine = -3'sd1;
    endcase
  end

  // carrier wipe-off
  logic signed [2:0] value_i;
  logic signed [2:0] value_q;
  logic signed [4:0] rotated_i;
  logic signed [4:0] rotated_q;

  assign value_i = sample_q[3] ? (sample_q[2] ? -3'sd3 : -3'sd1) : (sample_q[2] ? 3'sd3 : 3'sd1);
  assign value_q = sample_q[1] ? (sample_q[0] ? -3'sd3 : -3'sd1) : (sample_q[0] ? 3'sd3 : 3'sd1);
  assign rotated_i = 5'(value_i * cosine) + 5'(value_q * sine);
  assign rotated_q = 5'(value_q * cosine) - 5'(value_i * sine);

  // five taps, a window of eight so that a slot past the chips reads a defined value
  logic [7:0] chips;
  logic [7:0] zeros;
  logic [4:0] zero_next;
  logic [4:0] negative_next;

  assign chips = {2'b00, window};
  assign zeros = {2'b11, window_zero};

  for (genvar k = 0; k < 5; k++) begin : g_tap
    localparam logic signed [8:0] TAP_OFFSET = 9'(k - 2);
    logic signed [8:0] top;
    logic signed [8:0] gap;
    logic signed [8:0] position;
    logic [2:0]        slot;

    assign top = {2'b00, code_top};
    assign gap = {4'd0, spacing};
    assign position = top + TAP_OFFSET * gap;
    assign slot = 3'(position[8:5] + 4'd2);
    assign zero_next[k] = zeros[slot];
    assign negative_next[k] = chips[slot];
  end

  // one of cosine and sine is even and the samples are odd, so both sums are odd
  logic [3:0] wiped_i_high;
  logic [3:0] wiped_q_high;

  always_ff @(posedge tap_clk) begin
    tap_zero <= zero_next;
    tap_negative <= negative_next;
    wiped_i_high <= rotated_i[4:1];
    wiped_q_high <= rotated_q[4:1];
  end

  assign wiped_i = {wiped_i_high, 1'b1};
  assign wiped_q = {wiped_q_high, 1'b1};

endmodule
