module smp_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] adc_word,
  input  logic        adc_toggle,
  input  logic        adc_rst_n,
  input  logic        epoch_strobe,
  output logic        smp_valid,
  output logic [95:0] smp_data,
  output logic        smp_epoch,
  output logic [31:0] word_count,
  output logic        block_end,
  output logic        block_epoch,
  output logic [13:0] context_short,
  output logic [17:0] context_cm,
  output logic [23:0] context_cl,
  output logic        context_restart,
  output logic        epoch_event,
  output logic        gap_event,
  output logic        collision_event
);

  logic        toggle_sync;
  logic        toggle_seen;
  logic        adc_running;
  logic [1:0]  settle;
  logic        take;
  logic        strobe_q;
  logic        strobe_d;
  logic        strobe_rise;
  logic        armed;
  logic        gap_pending;
  logic        smp_gap;
  logic        last_word;
  logic        first_epoch;
  logic        epoch_in_block;
  logic        gap_seen;
  logic        restart;
  logic [13:0] count_short;
  logic [17:0] count_cm;
  logic [23:0] count_cl;
  logic [13:0] epoch_short;
  logic [17:0] epoch_cm;
  logic [23:0] epoch_cl;
  logic        epoch_gap;

  // crossing from clk_adc
  sync2 u_toggle_sync (
    .clk (clk),
    .d   (adc_toggle),
    .q   (toggle_sync)
  );

  sync2 u_reset_sync (
    .clk (clk),
    .d   (adc_rst_n),
    .q   (adc_running)
  );

  // the last seen toggle follows the synchronized one in every cycle, so a
  // toggle that moves while either domain is in reset is never taken as a word.
  // words are also ignored for three cycles after the adc reset ends, because
  // after a reset of one clk_adc cycle the cleared toggle can pass its
  // synchronizer a cycle after the released reset passes its own.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!adc_running) begin
      settle <= 2'd3;
    end else if (!rst_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign take = rst_n && adc_running && settle == 2'd0 && (toggle_sync != toggle_seen);

  // epoch strobe, registered at the port
  always_ff @(posedge clk) begin
    strobe_q <= epoch_strobe;
    strobe_d <= strobe_q;
  end

  assign strobe_rise = strobe_q && !strobe_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!adc_running) begin
      armed <= 1'b0;
    end else if (take) begin
      armed <= strobe_rise;
    end else if (strobe_rise) begin
      armed <= 1'b1;
    end
  end

  // sample gap after an adc reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_pending <= 1'b0;
    end else if (!adc_running) begin
      gap_pending <= 1'b1;
    end else if (take) begin
      gap_pending <= 1'b0;
    end
  end

  // word capture and broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      smp_data <= adc_word;
      smp_epoch <= armed;
      smp_gap <= gap_pending;
    end
  end

  // word count and block position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 32'd0;
    end else if (smp_valid) begin
      word_count <= word_count + 32'd1;
    end
  end

  assign last_word = word_count[7:0] == 8'hff;

  // word counts modulo the code periods in words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_short <= 14'd0;
      count_cm <= 18'd0;
      count_cl <= 24'd0;
    end else if (smp_valid) begin
      count_short <= (count_short == 14'd10229) ? 14'd0 : count_short + 14'd1;
      count_cm <= (count_cm == 18'd204599) ? 18'd0 : count_cm + 18'd1;
      count_cl <= (count_cl == 24'd15344999) ? 24'd0 : count_cl + 24'd1;
    end
  end

  // kept epoch word
  // only the first epoch word of a block counts, as in the partitions, whose
  // ring keeps one epoch index a half. a later one counts as a collision.
  assign first_epoch = smp_epoch && !epoch_in_block;
  assign restart = gap_seen || smp_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_in_block <= 1'b0;
      gap_seen <= 1'b0;
    end else if (smp_valid) begin
      epoch_in_block <= !last_word && (epoch_in_block || smp_epoch);
      gap_seen <= restart && !first_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && first_epoch) begin
      epoch_short <= count_short;
      epoch_cm <= count_cm;
      epoch_cl <= count_cl;
      epoch_gap <= restart;
    end
  end

  // epoch context of the pass over the block
  always_ff @(posedge clk) begin
    if (smp_valid && last_word) begin
      block_epoch <= epoch_in_block || smp_epoch;
      if (first_epoch) begin
        context_short <= count_short;
        context_cm <= count_cm;
        context_cl <= count_cl;
        context_restart <= restart;
      end else begin
        context_short <= epoch_short;
        context_cm <= epoch_cm;
        context_cl <= epoch_cl;
        context_restart <= epoch_gap;
      end
    end
  end

  // block and status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_end <= 1'b0;
      epoch_event <= 1'b0;
      gap_event <= 1'b0;
      collision_event <= 1'b0;
    end else begin
      block_end <= smp_valid && last_word;
      epoch_event <= smp_valid && first_epoch;
      gap_event <= smp_valid && smp_gap;
      collision_event <= smp_valid && smp_epoch && epoch_in_block;
    end
  end

endmodule
