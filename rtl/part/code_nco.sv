module code_nco (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load,
  input  logic        prime,
  input  logic        step,

  input  logic [31:0] load_phase,
  input  logic [29:0] load_rate,
  input  logic [9:0]  load_slew,
  input  logic [26:0] load_state,
  input  logic [4:0]  load_nh_index,
  input  logic [26:0] load_init,
  input  logic [2:0]  load_type,
  input  logic [20:0] load_gen_count,
  input  logic [5:0]  load_window,
  input  logic [4:0]  load_spacing,

  output logic [31:0] code_phase,
  output logic [29:0] code_rate,
  output logic [9:0]  slew,
  output logic [26:0] code_state,
  output logic [4:0]  nh_index,
  output logic [26:0] code_init,
  output logic [2:0]  code_type,
  output logic [20:0] gen_count,
  output logic [5:0]  window,
  output logic [4:0]  spacing,
  output logic        slewing,
  output logic [31:0] rate_times3,
  output logic [32:0] rate_times5,
  output logic [32:0] rate_times7
);

  import trk_pkg::*;

  localparam logic [20:0] CA_LAST = 21'd1022;
  localparam logic [20:0] CM_LAST = 21'd20459;
  localparam logic [20:0] CL_LAST = 21'd1534499;
  localparam logic [20:0] L5_LAST = 21'd10229;
  localparam logic [20:0] XA_LAST = 21'd8189;
  localparam logic [31:0] NH10 = 32'b0000_0000_0000_0000_0000_0010_1011_0000;
  localparam logic [31:0] NH20 = 32'b0000_0000_0000_0111_0010_1011_0010_0000;

  // generator registers
  function automatic logic [9:0] g1_step(logic [9:0] r);
    return {r[8:0], r[2] ^ r[9]};
  endfunction

  function automatic logic [9:0] g2_step(logic [9:0] r);
    return {r[8:0], r[1] ^ r[2] ^ r[5] ^ r[7] ^ r[8] ^ r[9]};
  endfunction

  function automatic logic [12:0] xa_step(logic [12:0] r);
    return {r[11:0], r[8] ^ r[9] ^ r[11] ^ r[12]};
  endfunction

  function automatic logic [12:0] xb_step(logic [12:0] r);
    return {r[11:0], r[0] ^ r[2] ^ r[3] ^ r[5] ^ r[6] ^ r[7] ^ r[11] ^ r[12]};
  endfunction

  function automatic logic [26:0] l2c_step(logic [26:0] r);
    return {1'b0, r[26:1]} ^ ({27{r[0]}} & 27'o445112474);
  endfunction

  function automatic logic [20:0] period_last(logic [2:0] kind);
    logic [20:0] last;
    case (kind)
      CODE_L2CM: last = CM_LAST;
      CODE_L2CL: last = CL_LAST;
      CODE_L5I,
      CODE_L5Q:  last = L5_LAST;
      default:   last = CA_LAST;
    endcase
    return last;
  endfunction

  logic        live_clk;
  logic        track_clk;
  logic        config_clk;
  logic [33:0] ahead;
  logic [33:0] ahead_next;
  logic [31:0] ahead_base;
  logic [1:0]  carry;
  logic [1:0]  moves;
  logic [1:0]  flag_moves;

  logic        at_last;
  logic        at_last1;
  logic        at_xa;
  logic        at_xa1;
  logic [3:0]  near_last;
  logic [3:0]  near_xa;
  logic [20:0] last;

  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [12:0] xa;
  logic [12:0] xb;
  logic        nh_wrap;
  logic [4:0]  nh_next;
  logic        nh_bit;
  logic        nh_bit_next;
  logic        is_l5;

  logic [26:0] state_one;
  logic [26:0] state_two;
  logic [20:0] count_one;
  logic [20:0] count_two;
  logic [4:0]  nh_one;
  logic [4:0]  nh_two;
  logic        chip_one;
  logic        chip_two;

  logic [26:0] state_next;
  logic [20:0] count_next;
  logic [4:0]  nh_index_next;
  logic [5:0]  window_next;
  logic [9:0]  slew_next;

  clk_gate u_live_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gclk        (live_clk)
  );

  clk_gate u_track_gate (
    .clk         (clk),
    .enable      (load | prime | step),
    .test_enable (scan_en),
    .gclk        (track_clk)
  );

  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // static per turn
  always_ff @(posedge config_clk) begin
    code_rate <= load_rate;
    code_init <= load_init;
    code_type <= load_type;
    spacing <= load_spacing;
  end

  // lane offsets that are not plain shifts of the rate, set by the priming step
  logic offset_clk;

  clk_gate u_offset_gate (
    .clk         (clk),
    .enable      (prime),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    rate_times3 <= {2'b00, code_rate} + {1'b0, code_rate, 1'b0};
    rate_times5 <= {3'b000, code_rate} + {1'b0, code_rate, 2'b00};
    rate_times7 <= {code_rate, 3'b000} - {3'b000, code_rate};
  end

  // the phase is added one step ahead so that the chip carry comes straight from flops
  assign ahead_base = prime ? code_phase : ahead[31:0];
  assign ahead_next = {2'b00, ahead_base} + {1'b0, code_rate, 3'b000};
  assign carry = ahead[33:32];

  // period ends up to three steps ahead
  assign last = period_last(code_type);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      near_last[k] = (gen_count == last - 21'(k));
      near_xa[k] = (gen_count == XA_LAST - 21'(k));
    end
  end

  // register fields by code type
  assign g1 = code_state[9:0];
  assign g2 = code_state[19:10];
  assign xa = code_state[12:0];
  assign xb = code_state[25:13];
  assign is_l5 = (code_type == CODE_L5I) || (code_type == CODE_L5Q);

  // secondary code
  assign nh_wrap = (code_type == CODE_L5Q) ? (nh_index >= 5'd19) : (nh_index >= 5'd9);
  assign nh_next = nh_wrap ? 5'd0 : nh_index + 5'd1;
  assign nh_bit = (code_type == CODE_L5Q) ? NH20[nh_index] : NH10[nh_index];
  assign nh_bit_next = (code_type == CODE_L5Q) ? NH20[nh_next] : NH10[nh_next];

  // one chip on
  always_comb begin
    count_one = at_last ? 21'd0 : gen_count + 21'd1;
    nh_one = (is_l5 && at_last) ? nh_next : nh_index;
    case (code_type)
      CODE_CA: begin
        if (at_last) begin
          state_one = {code_state[26:20], code_init[9:0], 10'h3ff};
        end else begin
          state_one = {code_state[26:20], g2_step(g2), g1_step(g1)};
        end
        chip_one = g1[9] ^ g2[9];
      end
      CODE_L2CM: begin
        state_one = at_last ? code_init : (gen_count[0] ? code_state : l2c_step(code_state));
        chip_one = !gen_count[0] & code_state[0];
      end
      CODE_L2CL: begin
        state_one = at_last ? code_init : (gen_count[0] ? l2c_step(code_state) : code_state);
        chip_one = gen_count[0] & code_state[0];
      end
      CODE_L5I,
      CODE_L5Q: begin
        state_one[12:0] = (at_last || at_xa) ? 13'h1fff : xa_step(xa);
        state_one[25:13] = at_last ? code_init[12:0] : xb_step(xb);
        state_one[26] = code_state[26];
        chip_one = xa[12] ^ xb[12] ^ nh_bit;
      end
      default: begin
        state_one = code_state;
        chip_one = 1'b0;
      end
    endcase
  end

  // two chips on, written out so that no compare sits behind the first step
  always_comb begin
    if (at_last) begin
      count_two = 21'd1;
    end else if (at_last1) begin
      count_two = 21'd0;
    end else begin
      count_two = gen_count + 21'd2;
    end
    nh_two = (is_l5 && (at_last || at_last1)) ? nh_next : nh_index;
    case (code_type)
      CODE_CA: begin
        if (at_last) begin
          state_two = {code_state[26:20], g2_step(code_init[9:0]), g1_step(10'h3ff)};
          chip_two = !code_init[9];
        end else if (at_last1) begin
          state_two = {code_state[26:20], code_init[9:0], 10'h3ff};
          chip_two = g1[8] ^ g2[8];
        end else begin
          state_two = {code_state[26:20], g2_step(g2_step(g2)), g1_step(g1_step(g1))};
          chip_two = g1[8] ^ g2[8];
        end
      end
      CODE_L2CM: begin
        if (at_last) begin
          state_two = l2c_step(code_init);
          chip_two = code_init[0];
        end else if (at_last1) begin
          state_two = code_init;
          chip_two = 1'b0;
        end else begin
          state_two = l2c_step(code_state);
          chip_two = gen_count[0] & code_state[0];
        end
      end
      CODE_L2CL: begin
        if (at_last || at_last1) begin
          state_two = code_init;
        end else begin
          state_two = l2c_step(code_state);
        end
        chip_two = !gen_count[0] & code_state[0];
      end
      CODE_L5I,
      CODE_L5Q: begin
        if (at_last) begin
          state_two[12:0] = xa_step(13'h1fff);
          state_two[25:13] = xb_step(code_init[12:0]);
          chip_two = !code_init[12] ^ nh_bit_next;
        end else if (at_last1) begin
          state_two[12:0] = 13'h1fff;
          state_two[25:13] = code_init[12:0];
          chip_two = xa[11] ^ xb[11] ^ nh_bit;
        end else if (at_xa) begin
          state_two[12:0] = xa_step(13'h1fff);
          state_two[25:13] = xb_step(xb_step(xb));
          chip_two = !xb[11] ^ nh_bit;
        end else if (at_xa1) begin
          state_two[12:0] = 13'h1fff;
          state_two[25:13] = xb_step(xb_step(xb));
          chip_two = xa[11] ^ xb[11] ^ nh_bit;
        end else begin
          state_two[12:0] = xa_step(xa_step(xa));
          state_two[25:13] = xb_step(xb_step(xb));
          chip_two = xa[11] ^ xb[11] ^ nh_bit;
        end
        state_two[26] = code_state[26];
      end
      default: begin
        state_two = code_state;
        chip_two = 1'b0;
      end
    endcase
  end

  // slew holds the generator and counts the chips it skips
  assign moves = slewing ? 2'd0 : carry;
  assign flag_moves = prime ? 2'd0 : moves;

  always_comb begin
    case (moves)
      2'd1: begin
        state_next = state_one;
        count_next = count_one;
        nh_index_next = nh_one;
        window_next = {chip_one, window[5:1]};
      end
      2'd2,
      2'd3: begin
        state_next = state_two;
        count_next = count_two;
        nh_index_next = nh_two;
        window_next = {chip_two, chip_one, window[5:2]};
      end
      default: begin
        state_next = code_state;
        count_next = gen_count;
        nh_index_next = nh_index;
        window_next = window;
      end
    endcase
  end

  always_comb begin
    if (slew > {8'd0, carry}) begin
      slew_next = slew - {8'd0, carry};
    end else begin
      slew_next = 10'd0;
    end
  end

  // live state
  always_ff @(posedge live_clk) begin
    if (load) begin
      code_phase <= load_phase;
      slew <= load_slew;
      slewing <= (load_slew != 10'd0);
      code_state <= load_state;
      nh_index <= load_nh_index;
      gen_count <= load_gen_count;
      window <= load_window;
    end else begin
      code_phase <= ahead[31:0];
      slew <= slew_next;
      slewing <= (slew_next != 10'd0);
      code_state <= state_next;
      nh_index <= nh_index_next;
      gen_count <= count_next;
      window <= window_next;
    end
  end

  // period flags and the phase sum, also set up by the priming step after a load
  always_ff @(posedge track_clk) begin
    ahead <= ahead_next;
    case (flag_moves)
      2'd1: begin
        at_last <= near_last[1];
        at_last1 <= near_last[2];
        at_xa <= near_xa[1];
        at_xa1 <= near_xa[2];
      end
      2'd2,
      2'd3: begin
        at_last <= near_last[2];
        at_last1 <= near_last[3];
        at_xa <= near_xa[2];
        at_xa1 <= near_xa[3];
      end
      default: begin
        at_last <= near_last[0];
        at_last1 <= near_last[1];
        at_xa <= near_xa[0];
        at_xa1 <= near_xa[1];
      end
    endcase
  end

endmodule
