module dump_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   dump_valid,
  input  logic [3:0]   dump_last,
  input  logic [23:0]  dump_chan,
  input  logic [959:0] dump_data,
  output logic [3:0]   dump_ready,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_entry,
  output logic [239:0] out_sums,
  output logic [15:0]  out_code_phase,
  output logic [20:0]  out_gen_count,
  output logic [15:0]  out_carr_phase,
  output logic [21:0]  out_carr_cycles,
  output logic [15:0]  out_epoch_count,
  output logic         out_first,
  output logic [2:0]   out_code_type,
  output logic [1:0]   out_band
);

  typedef enum logic [1:0] {
    IDLE,
    ASK,
    CHECK,
    OUT
  } arb_state_t;

  arb_state_t   state;
  logic [3:0]   waiting;
  logic [1:0]   turn;
  logic [1:0]   grant;
  logic [1:0]   pick;
  logic         have_beat0;
  logic         beat_valid;
  logic         beat_last;
  logic [5:0]   beat_chan;
  logic [128:69] beat_upper;
  logic [52:16]  beat_lower;

  // valid flags registered at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 4'd0;
    end else begin
      waiting <= dump_valid;
    end
  end

  // round robin from the partition after the last one served
  always_comb begin
    pick = turn;
    for (int i = 3; i >= 0; i--) begin
      if (waiting[turn + 2'(i)]) begin
        pick = turn + 2'(i);
      end
    end
  end

  // beat register, loaded in the cycle that dump_ready is high
  // it keeps only the snapshot fields of beat 1 that the measurement unit
  // uses, which lie below bit 129 and leave out the low halves of the two
  // phases. the ten sums of beat 0 go straight to their own register below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (state == ASK) begin
      beat_valid <= dump_valid[grant];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ASK) begin
      beat_last <= dump_last[grant];
      beat_chan <= dump_chan[6*grant +: 6];
      beat_upper <= dump_data[240*grant+69 +: 60];
      beat_lower <= dump_data[240*grant+16 +: 37];
    end
  end

  // handshake
  // a beat is seen in the spine register only a cycle after its transfer, so
  // dump_ready is raised for single cycles at least two cycles apart and no
  // beat is ever taken twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      dump_ready <= 4'd0;
      turn <= 2'd0;
      grant <= 2'd0;
      have_beat0 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      dump_ready <= 4'd0;
      case (state)
        IDLE: begin
          if (waiting != 4'd0) begin
            grant <= pick;
            dump_ready[pick] <= 1'b1;
            have_beat0 <= 1'b0;
            state <= ASK;
          end
        end
        ASK: begin
          state <= CHECK;
        end
        CHECK: begin
          if (beat_valid && !beat_last) begin
            have_beat0 <= 1'b1;
            dump_ready[grant] <= 1'b1;
            state <= ASK;
          end else if (beat_valid && have_beat0) begin
            out_valid <= 1'b1;
            state <= OUT;
          end else if (have_beat0) begin
            dump_ready[grant] <= 1'b1;
            state <= ASK;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (out_ready) begin
            out_valid <= 1'b0;
            turn <= grant + 2'd1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // whole dump towards the measurement unit
  always_ff @(posedge clk) begin
    if (state == ASK && dump_valid[grant] && !dump_last[grant]) begin
      out_sums <= dump_data[240*grant +: 240];
    end
  end

  assign out_entry = {grant, beat_chan};
  assign out_code_phase = beat_lower[31:16];
  assign out_gen_count = beat_lower[52:32];
  assign out_carr_phase = beat_upper[84:69];
  assign out_carr_cycles = beat_upper[106:85];
  assign out_epoch_count = beat_upper[122:107];
  assign out_first = beat_upper[123];
  assign out_code_type = beat_upper[126:124];
  assign out_band = beat_upper[128:127];

endmodule
