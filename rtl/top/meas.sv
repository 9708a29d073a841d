module meas (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dump_valid,
  output logic         dump_ready,
  input  logic [7:0]   dump_entry,
  input  logic [239:0] dump_sums,
  input  logic [15:0]  dump_code_phase,
  input  logic [20:0]  dump_gen_count,
  input  logic [15:0]  dump_carr_phase,
  input  logic [21:0]  dump_carr_cycles,
  input  logic [15:0]  dump_epoch_count,
  input  logic         dump_first,
  input  logic [2:0]   dump_code_type,
  input  logic [1:0]   dump_band,
  input  logic         reg_valid,
  output logic         reg_ready,
  input  logic         reg_write,
  input  logic [7:0]   reg_entry,
  input  logic [2:0]   reg_word,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  input  logic [23:0]  lock_upper,
  input  logic [23:0]  lock_lower,
  input  logic [3:0]   lock_target,
  input  logic [3:0]   smooth_limit,
  input  logic [15:0]  slip_limit,
  input  logic [13:0]  context_short,
  input  logic [17:0]  context_cm,
  input  logic [23:0]  context_cl,
  input  logic         context_restart,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_accept,
  output logic         dump_event,
  output logic         loss_event
);

  // code period in steps
  function automatic logic [20:0] period_steps(input logic [2:0] code_type);
    case (code_type)
      3'd1: period_steps = 21'd20460;
      3'd2: period_steps = 21'd1534500;
      3'd3: period_steps = 21'd10230;
      3'd4: period_steps = 21'd10230;
      default: period_steps = 21'd1023;
    endcase
  endfunction

  // code period in carrier cycles, the band's cycles a word times the period in words
  function automatic logic [31:0] period_cycles(input logic [2:0] code_type, input logic [1:0] band);
    logic [1:0] words;
    words = (code_type == 3'd1) ? 2'd1 : (code_type == 3'd2) ? 2'd2 : 2'd0;
    case ({band, words})
      4'b01_00: period_cycles = 32'd1227600;
      4'b01_01: period_cycles = 32'd24552000;
      4'b01_10: period_cycles = 32'd1841400000;
      4'b10_00: period_cycles = 32'd1176450;
      4'b10_01: period_cycles = 32'd23529000;
      4'b10_10: period_cycles = 32'd1764675000;
      4'b00_01: period_cycles = 32'd31508400;
      4'b11_01: period_cycles = 32'd31508400;
      4'b00_10: period_cycles = 32'd2363130000;
      4'b11_10: period_cycles = 32'd2363130000;
      default: period_cycles = 32'd1575420;
    endcase
  endfunction

  // pipeline occupancy
  // register requests leave after stage 3 and dumps after stage 9. the state
  // memories take the read of a request in stage 1, a register write in
  // stage 3 and the write-back of a dump in stage 9.
  logic [9:1]  stage_valid;
  logic [8:1]  stage_dump;
  logic [7:0]  stage_entry [1:9];

  logic        hazard_dump;
  logic        hazard_reg;
  logic        reg_write_next;
  logic        read_free;
  logic        write_free;
  logic        take_reg;
  logic        take_dump;

  logic [255:0] initialized;
  logic [15:0]  init_row;
  logic [15:0]  init_column;

  // entry hazard and memory port
  // a request waits here while a request in flight on the same entry still
  // has its write ahead of it, so every read sees the result of the request
  // before it and nothing needs forwarding.
  always_comb begin
    hazard_dump = 1'b0;
    hazard_reg = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      if (stage_valid[k] && (stage_dump[k] || k <= 2)) begin
        if (stage_entry[k] == dump_entry) begin
          hazard_dump = 1'b1;
        end
        if (stage_entry[k] == reg_entry) begin
          hazard_reg = 1'b1;
        end
      end
    end
  end

  assign reg_write_next = stage_valid[2] && !stage_dump[2] && reg_write;
  assign read_free = !stage_valid[8] && !reg_write_next;
  assign write_free = !stage_valid[6];

  assign take_reg = reg_valid && !hazard_reg && read_free && (!reg_write || write_free);
  assign take_dump = dump_valid && !hazard_dump && read_free && !take_reg;
  assign reg_ready = take_reg;
  assign dump_ready = take_dump;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 9'd0;
    end else begin
      stage_valid[1] <= take_reg || take_dump;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3] && stage_dump[3];
      stage_valid[9:5] <= stage_valid[8:4];
    end
  end

  always_ff @(posedge clk) begin
    stage_dump[1] <= take_dump;
    stage_entry[1] <= take_reg ? reg_entry : dump_entry;
    for (int k = 2; k <= 9; k++) begin
      stage_entry[k] <= stage_entry[k-1];
    end
    for (int k = 2; k <= 8; k++) begin
      stage_dump[k] <= stage_dump[k-1];
    end
  end

  // memory commands, registered beside the macros
  logic         memory_low_enable;
  logic         memory_high_enable;
  logic         memory_low_write;
  logic         memory_high_write;
  logic [7:0]   memory_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_low_enable <= 1'b0;
      memory_high_enable <= 1'b0;
      memory_low_write <= 1'b0;
      memory_high_write <= 1'b0;
    end else begin
      memory_low_enable <= take_reg || take_dump || stage_valid[8] || (reg_write_next && !reg_word[2]);
      memory_high_enable <= take_reg || take_dump || stage_valid[8] || (reg_write_next && reg_word[2]);
      memory_low_write <= stage_valid[8] || (reg_write_next && !reg_word[2]);
      memory_high_write <= stage_valid[8] || (reg_write_next && reg_word[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      memory_addr <= stage_entry[8];
    end else if (reg_write_next) begin
      memory_addr <= stage_entry[2];
    end else begin
      memory_addr <= take_reg ? reg_entry : dump_entry;
    end
  end

  // stage 1, prompt step and nominal code
  logic [239:0] s1_sums;
  logic [23:0] s1_prompt;
  logic [15:0] s1_code_phase;
  logic [20:0] s1_gen_count;
  logic [37:0] s1_phi;
  logic [15:0] s1_epoch_count;
  logic        s1_first;
  logic [2:0]  s1_code_type;
  logic [1:0]  s1_band;
  logic [23:0] s1_z;
  logic        s1_context_restart;
  logic [31:0] dump_z;
  logic [31:0] s1_nominal_term [3];
  logic [1:0]  s1_nominal_ones;

  // nominal code as shifted terms of the epoch word's count, chosen by band
  // as the dump is taken (154 = 128 + 32 - 8 + 2, 120 = 128 - 8,
  // 115 = 128 - 16 + 4 - 1). a term that is taken away is added inverted,
  // with its one in the last operand.
  always_comb begin
    case (dump_code_type)
      3'd1: dump_z = {14'd0, context_cm};
      3'd2: dump_z = {8'd0, context_cl};
      default: dump_z = {18'd0, context_short};
    endcase
  end

  always_ff @(posedge clk) begin
    if (take_dump) begin
      s1_sums <= dump_sums;
      s1_code_phase <= dump_code_phase;
      s1_gen_count <= dump_gen_count;
      s1_phi <= {dump_carr_cycles, dump_carr_phase};
      s1_epoch_count <= dump_epoch_count;
      s1_first <= dump_first;
      s1_code_type <= dump_code_type;
      s1_band <= dump_band;
      s1_context_restart <= context_restart;
      s1_z <= dump_z[23:0];
      case (dump_band)
        2'd1: begin
          s1_nominal_term[0] <= ~(dump_z << 3);
          s1_nominal_term[1] <= 32'd0;
          s1_nominal_term[2] <= 32'd0;
          s1_nominal_ones <= 2'd1;
        end
        2'd2: begin
          s1_nominal_term[0] <= ~(dump_z << 4);
          s1_nominal_term[1] <= dump_z << 2;
          s1_nominal_term[2] <= ~dump_z;
          s1_nominal_ones <= 2'd2;
        end
        default: begin
          s1_nominal_term[0] <= dump_z << 5;
          s1_nominal_term[1] <= ~(dump_z << 3);
          s1_nominal_term[2] <= dump_z << 1;
          s1_nominal_ones <= 2'd1;
        end
      endcase
    end
  end

  assign s1_prompt = s1_sums[119:96];

  logic [20:0] s1_step_early;
  logic [20:0] s1_step_wrap;
  logic [20:0] s1_step;
  logic        s1_strong;

  assign s1_step_early = s1_gen_count - 21'd4;
  assign s1_step_wrap = s1_gen_count - 21'd4 + period_steps(s1_code_type);
  assign s1_step = (s1_gen_count >= 21'd4) ? s1_step_early : s1_step_wrap;

  assign s1_strong = $signed(s1_prompt) >= $signed(lock_upper) || $signed(s1_prompt) <= $signed(lock_lower);

  // stage 1, exponents at which all ten sums fit a mantissa
  // a sum fits at e when (acc + 2^(e-1)) >>> e lies in -2048 .. 2047, which is
  // when its bits from 11 + e up, sign-extended to 25 bits, are all equal once
  // the rounding carry out of bits e-1 .. 10+e is added to them.
  logic [24:0] s1_wide;
  logic [24:0] s1_field;
  logic [24:0] s1_high;
  logic        s1_carry;
  logic [13:0] s1_fit;

  always_comb begin
    s1_fit = 14'h3fff;
    for (int a = 0; a < 10; a++) begin
      s1_wide = {s1_sums[24*a+23], s1_sums[24*a +: 24]};
      for (int e = 0; e < 14; e++) begin
        s1_high = 25'h1ffffff << (11 + e);
        s1_field = s1_wide & s1_high;
        if (e == 0) begin
          s1_carry = 1'b0;
        end else begin
          s1_carry = &s1_wide[e-1 +: 12];
        end
        if (s1_carry) begin
          s1_fit[e] = s1_fit[e] && (s1_field == s1_high || s1_field == (s1_high ^ (25'd1 << (11 + e))));
        end else begin
          s1_fit[e] = s1_fit[e] && (s1_field == s1_high || s1_field == 25'd0);
        end
      end
    end
  end

  logic [13:0] s2_fit;
  logic [3:0]  s2_exponent;

  always_ff @(posedge clk) begin
    s2_fit <= s1_fit;
  end

  // stage 2, shared exponent, the smallest that fits
  always_comb begin
    s2_exponent = 4'd13;
    for (int e = 12; e >= 0; e--) begin
      if (s2_fit[e]) begin
        s2_exponent = 4'(e);
      end
    end
  end

  logic [3:0] s3_exponent;

  always_ff @(posedge clk) begin
    s3_exponent <= s2_exponent;
  end

  // stage 3, mantissas rounded half up
  // s1_sums holds its dump until the next dump is taken, at least six cycles
  // later, so it still serves here without a copy.
  logic [25:0]  s3_scaled [10];
  logic [123:0] s3_sums;

  always_comb begin
    s3_sums[3:0] = s3_exponent;
    for (int a = 0; a < 10; a++) begin
      s3_scaled[a] = {s1_sums[24*a+23], s1_sums[24*a +: 24], 1'b0} >> s3_exponent;
      s3_sums[12*a+4 +: 12] = s3_scaled[a][12:1] + {11'd0, s3_scaled[a][0]};
    end
  end

  logic [47:0] s2_code;
  logic        s2_tenfold;
  logic [31:0] s2_period;
  logic [31:0] s2_nominal_high;
  logic [31:0] s2_nominal_low;
  logic        s2_strong;
  logic        s2_init;
  logic        s2_context_restart;
  logic [15:0] s2_prompt;
  logic [37:0] s2_phi;
  logic [15:0] s2_epoch_count;
  logic [15:0] s2_epoch_expect;
  logic        s2_first;
  logic [2:0]  s2_code_type;
  logic [1:0]  s2_band;

  always_ff @(posedge clk) begin
    s2_code <= {11'd0, s1_step, s1_code_phase};
    s2_period <= period_cycles(s1_code_type, s1_band);
    s2_tenfold <= s1_code_type != 3'd3 && s1_code_type != 3'd4;
    s2_nominal_high <= {1'b0, s1_z, 7'd0} + s1_nominal_term[0] + s1_nominal_term[1];
    s2_nominal_low <= s1_nominal_term[2] + {30'd0, s1_nominal_ones};
    s2_strong <= s1_strong;
    s2_init <= initialized[stage_entry[1]];
    s2_context_restart <= s1_context_restart;
    s2_prompt <= s1_prompt[23:8];
    s2_phi <= s1_phi;
    s2_epoch_count <= s1_epoch_count;
    s2_epoch_expect <= s1_epoch_count - 16'd1;
    s2_first <= s1_first;
    s2_code_type <= s1_code_type;
    s2_band <= s1_band;
  end

  // stage 2, code in carrier cycles
  // the cycles a step are ten times the band's cycles a word for the 1.023 MHz
  // codes and once for L5. each of the six factors is four shifted terms at
  // most (1540 = 1024 + 512 + 4, 1200 = 1024 + 128 + 64 - 16,
  // 1150 = 1024 + 128 - 2 and the three above), so no multiplier is built.
  logic [47:0] s2_code_lead;
  logic [47:0] s2_code_term [3];
  logic [1:0]  s2_code_ones;

  assign s2_code_lead = s2_tenfold ? s2_code << 10 : s2_code << 7;

  always_comb begin
    case ({s2_tenfold, s2_band})
      3'b1_01: begin
        s2_code_term[0] = s2_code << 7;
        s2_code_term[1] = s2_code << 6;
        s2_code_term[2] = ~(s2_code << 4);
        s2_code_ones = 2'd1;
      end
      3'b1_10: begin
        s2_code_term[0] = s2_code << 7;
        s2_code_term[1] = ~(s2_code << 1);
        s2_code_term[2] = 48'd0;
        s2_code_ones = 2'd1;
      end
      3'b0_01: begin
        s2_code_term[0] = ~(s2_code << 3);
        s2_code_term[1] = 48'd0;
        s2_code_term[2] = 48'd0;
        s2_code_ones = 2'd1;
      end
      3'b0_10: begin
        s2_code_term[0] = ~(s2_code << 4);
        s2_code_term[1] = s2_code << 2;
        s2_code_term[2] = ~s2_code;
        s2_code_ones = 2'd2;
      end
      3'b1_00, 3'b1_11: begin
        s2_code_term[0] = s2_code << 9;
        s2_code_term[1] = s2_code << 2;
        s2_code_term[2] = 48'd0;
        s2_code_ones = 2'd0;
      end
      default: begin
        s2_code_term[0] = s2_code << 5;
        s2_code_term[1] = ~(s2_code << 3);
        s2_code_term[2] = s2_code << 1;
        s2_code_ones = 2'd1;
      end
    endcase
  end

  logic [47:0] s3_code_high;
  logic [47:0] s3_code_low;
  logic [31:0] s3_nominal;
  logic [31:0] s3_period;
  logic        s3_strong;
  logic        s3_init;
  logic        s3_context_restart;
  logic [15:0] s3_prompt;
  logic [37:0] s3_phi;
  logic [15:0] s3_epoch_count;
  logic [15:0] s3_epoch_expect;
  logic        s3_first;
  logic [2:0]  s3_code_type;
  logic [1:0]  s3_band;

  always_ff @(posedge clk) begin
    s3_code_high <= s2_code_lead + s2_code_term[0] + s2_code_term[1];
    s3_code_low <= s2_code_term[2] + {46'd0, s2_code_ones};
    s3_nominal <= s2_nominal_high + s2_nominal_low;
    s3_period <= s2_period;
    s3_strong <= s2_strong;
    s3_init <= s2_init;
    s3_context_restart <= s2_context_restart;
    s3_prompt <= s2_prompt;
    s3_phi <= s2_phi;
    s3_epoch_count <= s2_epoch_count;
    s3_epoch_expect <= s2_epoch_expect;
    s3_first <= s2_first;
    s3_code_type <= s2_code_type;
    s3_band <= s2_band;
  end

  // stage 3, entry state, restart and lock detection
  logic [127:0] state_low;
  logic [127:0] state_high;
  logic [123:0] held_sums;
  logic         held_toggle;

  // sums and toggle of the dump, held for its write-back in stage 9. the next
  // dump reaches stage 3 no sooner than six cycles later, in stage 9 of this
  // one, so a single register is enough.
  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_dump[3]) begin
      held_sums <= s3_sums;
      held_toggle <= !state_high[127];
    end
  end

  logic [47:0]  s3_smooth;
  logic [37:0]  s3_phi_prev;
  logic [15:0]  s3_epoch_prev;
  logic [2:0]   s3_entry_type;
  logic [1:0]   s3_entry_band;
  logic [15:0]  s3_count;
  logic [3:0]   s3_lock_count;
  logic         s3_weak;
  logic         s3_locked;
  logic         s3_half_cycle;
  logic         s3_lli_pending;

  assign s3_smooth = state_low[47:0];
  assign s3_phi_prev = state_low[85:48];
  assign s3_epoch_prev = state_low[101:86];
  assign s3_entry_type = state_low[104:102];
  assign s3_entry_band = state_low[106:105];
  assign s3_count = state_high[15:0];
  assign s3_lock_count = state_high[19:16];
  assign s3_weak = state_high[20];
  assign s3_locked = state_high[21];
  assign s3_half_cycle = state_high[22];
  assign s3_lli_pending = state_high[23];

  logic        s3_loss;
  logic        s3_restart;
  logic [3:0]  s3_lock_next;
  logic        s3_locked_next;
  logic        s3_half_next;
  logic        s3_lli_next;
  logic        s3_smoothing;
  logic [15:0] s3_count_next;

  // restart
  assign s3_loss = s3_init && !s3_first && s3_epoch_expect != s3_epoch_prev;
  assign s3_restart = !s3_init || s3_first || s3_context_restart || s3_epoch_expect != s3_epoch_prev
                      || s3_code_type != s3_entry_type || s3_band != s3_entry_band;

  // lock detection, riding through one weak epoch
  always_comb begin
    if (s3_strong) begin
      s3_lock_next = (s3_lock_count == 4'd15) ? 4'd15 : s3_lock_count + 4'd1;
    end else if (s3_weak) begin
      s3_lock_next = 4'd0;
    end else begin
      s3_lock_next = s3_lock_count;
    end
  end

  assign s3_locked_next = s3_lock_next >= ((lock_target == 4'd0) ? 4'd1 : lock_target);
  assign s3_half_next = (s3_locked_next && !s3_locked) ? s3_prompt[15] : s3_half_cycle;
  assign s3_lli_next = s3_lli_pending || (s3_locked && !s3_locked_next);

  // smoothing count
  assign s3_smoothing = !s3_restart && s3_locked_next && s3_count != 16'd0;

  always_comb begin
    if (s3_smoothing) begin
      s3_count_next = (s3_count == 16'hffff) ? 16'hffff : s3_count + 16'd1;
    end else if (!s3_restart && s3_locked_next) begin
      s3_count_next = 16'd1;
    end else begin
      s3_count_next = 16'd0;
    end
  end

  logic [47:0] s4_code;
  logic [31:0] s4_nominal;
  logic [31:0] s4_nominal_wrap;
  logic [31:0] s4_period;
  logic [47:0] s4_smooth;
  logic [37:0] s4_dphi;
  logic [37:0] s4_phi;
  logic [15:0] s4_epoch_count;
  logic [2:0]  s4_code_type;
  logic [1:0]  s4_band;
  logic [15:0] s4_prompt;
  logic        s4_strong;
  logic        s4_restart;
  logic        s4_smoothing;
  logic [15:0] s4_count;
  logic [3:0]  s4_lock_count;
  logic        s4_locked;
  logic        s4_half_cycle;
  logic        s4_lli;

  always_ff @(posedge clk) begin
    s4_code <= s3_code_high + s3_code_low;
    s4_nominal <= s3_nominal;
    s4_nominal_wrap <= s3_period - s3_nominal;
    s4_period <= s3_period;
    s4_smooth <= s3_smooth;
    s4_dphi <= s3_phi - s3_phi_prev;
    s4_phi <= s3_phi;
    s4_epoch_count <= s3_epoch_count;
    s4_code_type <= s3_code_type;
    s4_band <= s3_band;
    s4_prompt <= s3_prompt;
    s4_strong <= s3_strong;
    s4_restart <= s3_restart;
    s4_smoothing <= s3_smoothing;
    s4_count <= s3_count_next;
    s4_lock_count <= s3_restart ? 4'd0 : s3_lock_next;
    s4_locked <= !s3_restart && s3_locked_next;
    s4_half_cycle <= !s3_restart && s3_half_next;
    s4_lli <= s3_restart || s3_lli_next;
  end

  // stage 4, offset of the code from its nominal value, into one code period
  logic [32:0]        s4_offset_raw;
  logic [31:0]        s4_offset_wrap;
  logic [47:0]        s4_offset;
  logic signed [49:0] s4_reference;
  logic [3:0]         s4_top_bit;
  logic [3:0]         s4_shift;

  assign s4_offset_raw = {1'b0, s4_code[47:16]} - {1'b0, s4_nominal};
  assign s4_offset_wrap = s4_code[47:16] + s4_nominal_wrap;
  assign s4_offset = {s4_offset_raw[32] ? s4_offset_wrap : s4_offset_raw[31:0], s4_code[15:0]};

  // smoothed code moved on by the carrier
  assign s4_reference = $signed({2'd0, s4_smooth}) + 50'($signed(s4_dphi));

  // smoothing shift
  always_comb begin
    s4_top_bit = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (s4_count[i]) begin
        s4_top_bit = 4'(i);
      end
    end
  end

  assign s4_shift = (s4_top_bit > smooth_limit) ? smooth_limit : s4_top_bit;

  logic [47:0]        s5_offset;
  logic signed [49:0] s5_reference;
  logic [47:0]        s5_code;
  logic [31:0]        s5_period;
  logic [37:0]        s5_phi;
  logic [15:0]        s5_epoch_count;
  logic [2:0]         s5_code_type;
  logic [1:0]         s5_band;
  logic [15:0]        s5_prompt;
  logic               s5_strong;
  logic               s5_restart;
  logic               s5_smoothing;
  logic [15:0]        s5_count;
  logic [3:0]         s5_shift;
  logic [3:0]         s5_lock_count;
  logic               s5_locked;
  logic               s5_half_cycle;
  logic               s5_lli;

  always_ff @(posedge clk) begin
    s5_offset <= s4_offset;
    s5_reference <= s4_reference;
    s5_code <= s4_code;
    s5_period <= s4_period;
    s5_phi <= s4_phi;
    s5_epoch_count <= s4_epoch_count;
    s5_code_type <= s4_code_type;
    s5_band <= s4_band;
    s5_prompt <= s4_prompt;
    s5_strong <= s4_strong;
    s5_restart <= s4_restart;
    s5_smoothing <= s4_smoothing;
    s5_count <= s4_count;
    s5_shift <= s4_shift;
    s5_lock_count <= s4_lock_count;
    s5_locked <= s4_locked;
    s5_half_cycle <= s4_half_cycle;
    s5_lli <= s4_lli;
  end

  // stage 5, residual
  logic signed [49:0] s5_residual;

  assign s5_residual = $signed({2'd0, s5_offset}) - s5_reference;

  logic signed [49:0] s6_residual;
  logic [47:0]        s6_offset;
  logic [47:0]        s6_code;
  logic [31:0]        s6_period;
  logic [37:0]        s6_phi;
  logic [15:0]        s6_epoch_count;
  logic [2:0]         s6_code_type;
  logic [1:0]         s6_band;
  logic [15:0]        s6_prompt;
  logic               s6_strong;
  logic               s6_restart;
  logic               s6_smoothing;
  logic [15:0]        s6_count;
  logic [3:0]         s6_shift;
  logic [3:0]         s6_lock_count;
  logic               s6_locked;
  logic               s6_half_cycle;
  logic               s6_lli;

  always_ff @(posedge clk) begin
    s6_residual <= s5_residual;
    s6_offset <= s5_offset;
    s6_code <= s5_code;
    s6_period <= s5_period;
    s6_phi <= s5_phi;
    s6_epoch_count <= s5_epoch_count;
    s6_code_type <= s5_code_type;
    s6_band <= s5_band;
    s6_prompt <= s5_prompt;
    s6_strong <= s5_strong;
    s6_restart <= s5_restart;
    s6_smoothing <= s5_smoothing;
    s6_count <= s5_count;
    s6_shift <= s5_shift;
    s6_lock_count <= s5_lock_count;
    s6_locked <= s5_locked;
    s6_half_cycle <= s5_half_cycle;
    s6_lli <= s5_lli;
  end

  // stage 6, residual into half a code period either side
  logic signed [49:0] s6_half_period;
  logic signed [49:0] s6_full_period;
  logic signed [49:0] s6_wrapped;

  assign s6_half_period = $signed({3'd0, s6_period, 15'd0});
  assign s6_full_period = $signed({2'd0, s6_period, 16'd0});

  always_comb begin
    if (s6_residual >= s6_half_period) begin
      s6_wrapped = s6_residual - s6_full_period;
    end else if (s6_residual < -s6_half_period) begin
      s6_wrapped = s6_residual + s6_full_period;
    end else begin
      s6_wrapped = s6_residual;
    end
  end

  logic signed [49:0] s7_residual;
  logic [47:0]        s7_offset;
  logic [47:0]        s7_code;
  logic [31:0]        s7_period;
  logic [37:0]        s7_phi;
  logic [15:0]        s7_epoch_count;
  logic [2:0]         s7_code_type;
  logic [1:0]         s7_band;
  logic [15:0]        s7_prompt;
  logic               s7_strong;
  logic               s7_restart;
  logic               s7_smoothing;
  logic [15:0]        s7_count;
  logic [3:0]         s7_shift;
  logic [3:0]         s7_lock_count;
  logic               s7_locked;
  logic               s7_half_cycle;
  logic               s7_lli;

  always_ff @(posedge clk) begin
    s7_residual <= s6_wrapped;
    s7_offset <= s6_offset;
    s7_code <= s6_code;
    s7_period <= s6_period;
    s7_phi <= s6_phi;
    s7_epoch_count <= s6_epoch_count;
    s7_code_type <= s6_code_type;
    s7_band <= s6_band;
    s7_prompt <= s6_prompt;
    s7_strong <= s6_strong;
    s7_restart <= s6_restart;
    s7_smoothing <= s6_smoothing;
    s7_count <= s6_count;
    s7_shift <= s6_shift;
    s7_lock_count <= s6_lock_count;
    s7_locked <= s6_locked;
    s7_half_cycle <= s6_half_cycle;
    s7_lli <= s6_lli;
  end

  // stage 7, slip check and scaled residual
  logic signed [49:0] s7_limit;

  assign s7_limit = $signed({18'd0, slip_limit, 16'd0});

  logic signed [49:0] s8_scaled;
  logic signed [49:0] s8_smooth_base;
  logic signed [49:0] s8_report_base;
  logic               s8_slip;
  logic [47:0]        s8_offset;
  logic [47:0]        s8_code;
  logic [31:0]        s8_period;
  logic [37:0]        s8_phi;
  logic [15:0]        s8_epoch_count;
  logic [2:0]         s8_code_type;
  logic [1:0]         s8_band;
  logic [15:0]        s8_prompt;
  logic               s8_strong;
  logic               s8_restart;
  logic               s8_smoothing;
  logic [15:0]        s8_count;
  logic [3:0]         s8_shift;
  logic [3:0]         s8_lock_count;
  logic               s8_locked;
  logic               s8_half_cycle;
  logic               s8_lli;

  always_ff @(posedge clk) begin
    s8_scaled <= s7_residual >>> s7_shift;
    s8_smooth_base <= $signed({2'd0, s7_offset}) - s7_residual;
    s8_report_base <= $signed({2'd0, s7_code}) - s7_residual;
    s8_slip <= s7_smoothing && (s7_residual > s7_limit || s7_residual < -s7_limit);
    s8_offset <= s7_offset;
    s8_code <= s7_code;
    s8_period <= s7_period;
    s8_phi <= s7_phi;
    s8_epoch_count <= s7_epoch_count;
    s8_code_type <= s7_code_type;
    s8_band <= s7_band;
    s8_prompt <= s7_prompt;
    s8_strong <= s7_strong;
    s8_restart <= s7_restart;
    s8_smoothing <= s7_smoothing;
    s8_count <= s7_count;
    s8_shift <= s7_shift;
    s8_lock_count <= s7_lock_count;
    s8_locked <= s7_locked;
    s8_half_cycle <= s7_half_cycle;
    s8_lli <= s7_lli;
  end

  // stage 8, smoothed code and its report
  // the smoothed offset is the offset less the residual plus the scaled
  // residual. the report is that plus the nominal code, which equals the code
  // less the same correction, so both are formed side by side with their
  // wraps either way summed at once.
  logic signed [49:0] s8_full_period;
  logic signed [49:0] s8_smooth_raw;
  logic [47:0]        s8_smooth_up;
  logic signed [49:0] s8_smooth_down;
  logic signed [49:0] s8_report_raw;
  logic [47:0]        s8_report_up;
  logic signed [49:0] s8_report_down;
  logic [47:0]        s8_smooth_new;
  logic [47:0]        s8_report_new;
  logic               s8_filtered;
  logic [47:0]        s8_smooth;
  logic [47:0]        s8_report;

  assign s8_full_period = $signed({2'd0, s8_period, 16'd0});
  assign s8_smooth_raw = s8_smooth_base + s8_scaled;
  assign s8_smooth_up = 48'(s8_smooth_base + s8_scaled + s8_full_period);
  assign s8_smooth_down = s8_smooth_base + s8_scaled - s8_full_period;
  assign s8_report_raw = s8_report_base + s8_scaled;
  assign s8_report_up = 48'(s8_report_base + s8_scaled + s8_full_period);
  assign s8_report_down = s8_report_base + s8_scaled - s8_full_period;

  always_comb begin
    if (s8_smooth_raw < 0) begin
      s8_smooth_new = s8_smooth_up;
    end else if (s8_smooth_down >= 0) begin
      s8_smooth_new = 48'(s8_smooth_down);
    end else begin
      s8_smooth_new = 48'(s8_smooth_raw);
    end
    if (s8_report_raw < 0) begin
      s8_report_new = s8_report_up;
    end else if (s8_report_down >= 0) begin
      s8_report_new = 48'(s8_report_down);
    end else begin
      s8_report_new = 48'(s8_report_raw);
    end
  end

  assign s8_filtered = s8_smoothing && !s8_slip;
  assign s8_smooth = s8_filtered ? s8_smooth_new : s8_offset;
  assign s8_report = s8_filtered ? s8_report_new : s8_code;

  logic [47:0] s9_smooth;
  logic [37:0] s9_phi;
  logic [15:0] s9_epoch_count;
  logic [2:0]  s9_code_type;
  logic [1:0]  s9_band;
  logic [15:0] s9_count;
  logic [3:0]  s9_lock_count;
  logic        s9_weak;
  logic        s9_locked;
  logic        s9_half_cycle;
  logic        s9_lli;
  logic        s9_slip;
  logic        s9_restart;
  logic        s9_data_bit;
  logic        s9_weak_epoch;
  logic [3:0]  s9_shift;
  logic [39:0] s9_report;
  logic [31:0] s9_carrier;
  logic [15:0] s9_prompt;

  always_ff @(posedge clk) begin
    s9_smooth <= s8_smooth;
    s9_phi <= s8_phi;
    s9_epoch_count <= s8_epoch_count;
    s9_code_type <= s8_code_type;
    s9_band <= s8_band;
    s9_count <= s8_slip ? 16'd1 : s8_count;
    s9_lock_count <= s8_lock_count;
    s9_weak <= !s8_restart && !s8_strong;
    s9_locked <= s8_locked;
    s9_half_cycle <= s8_half_cycle;
    s9_lli <= s8_lli || s8_slip;
    s9_slip <= s8_slip;
    s9_restart <= s8_restart;
    s9_data_bit <= s8_prompt[15] ^ s8_half_cycle;
    s9_weak_epoch <= !s8_strong;
    s9_shift <= s8_filtered ? s8_shift : 4'd0;
    s9_report <= 40'(s8_report >> 8);
    s9_carrier <= s8_phi[37:6] + {22'd0, s8_half_cycle, 9'd0};
    s9_prompt <= s8_prompt;
  end

  // stage 9, write-back and record
  logic [127:0] entry_low;
  logic [127:0] entry_high;
  logic         lli_pending;

  // a locked record clears the pending loss of lock only if a bank takes it
  assign lli_pending = s9_lli && !(s9_locked && rec_accept);

  assign entry_low = {held_sums[20:0], s9_band, s9_code_type, s9_epoch_count, s9_phi, s9_smooth};
  assign entry_high = {held_toggle, held_sums[123:21], lli_pending, s9_half_cycle, s9_locked, s9_weak,
                       s9_lock_count, s9_count};

  assign rec_valid = stage_valid[9];
  assign rec_data = {s9_prompt, s9_carrier, s9_report, s9_shift, s9_weak_epoch, s9_restart, s9_data_bit,
                     s9_half_cycle, s9_slip, s9_lli, s9_locked, s9_band, s9_code_type, s9_epoch_count,
                     stage_entry[9]};

  // initialized flags, set at the write-back from a row and column decoded a
  // stage ahead
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      init_row[i] <= stage_valid[8] && stage_entry[8][7:4] == 4'(i);
      init_column[i] <= stage_entry[8][3:0] == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (!rst_n) begin
        initialized[i] <= 1'b0;
      end else if (init_row[i / 16] && init_column[i % 16]) begin
        initialized[i] <= 1'b1;
      end
    end
  end

  // state memories
  // a register write replaces one 32-bit word of the half read in stage 1 and
  // writes that half back in stage 3, straight from the read register. the
  // sums and the dump toggle are kept as read, so only dumps change them.
  localparam logic [127:0] WRITABLE_LOW = {21'd0, {107{1'b1}}};
  localparam logic [127:0] WRITABLE_HIGH = {104'd0, {24{1'b1}}};

  logic [127:0] merged;
  logic [127:0] writable;

  always_comb begin
    merged = reg_word[2] ? state_high : state_low;
    writable = reg_word[2] ? WRITABLE_HIGH : WRITABLE_LOW;
    for (int i = 0; i < 4; i++) begin
      if (reg_word[1:0] == 2'(i)) begin
        merged[32*i +: 32] = (reg_wdata & writable[32*i +: 32]) | (merged[32*i +: 32] & ~writable[32*i +: 32]);
      end
    end
  end

  sram_256x128 u_state_low (
    .clk   (clk),
    .ce    (memory_low_enable),
    .we    (memory_low_write),
    .addr  (memory_addr),
    .wdata (stage_valid[9] ? entry_low : merged),
    .rdata (state_low)
  );

  sram_256x128 u_state_high (
    .clk   (clk),
    .ce    (memory_high_enable),
    .we    (memory_high_write),
    .addr  (memory_addr),
    .wdata (stage_valid[9] ? entry_high : merged),
    .rdata (state_high)
  );

  // register answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= stage_valid[3] && !stage_dump[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && !stage_dump[3]) begin
      reg_rdata <= reg_word[2] ? state_high[32*reg_word[1:0] +: 32] : state_low[32*reg_word[1:0] +: 32];
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_event <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      dump_event <= take_dump;
      loss_event <= stage_valid[3] && stage_dump[3] && s3_loss;
    end
  end

endmodule
