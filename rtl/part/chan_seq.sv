module chan_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic         swap,
  input  logic         fill_half,
  input  logic [1:0]   epoch_valid,
  input  logic [15:0]  epoch_index,

  output logic         read_enable,
  output logic [7:0]   read_addr,
  output logic [1:0]   read_band,
  output logic         read_half,

  output logic         nco_load,
  output logic         nco_prime,
  output logic         nco_step,
  output logic         snap_write,
  output logic [1:0]   turn_band,
  output logic [255:0] state_rdata,
  input  logic [255:0] state_wdata,

  output logic         tap_valid,
  output logic         total_valid,
  output logic         add_valid,
  output logic         add_epoch,
  output logic         acc_load,
  output logic         acc_clear,
  output logic [255:0] acc_rdata,
  input  logic [255:0] acc_wdata,
  input  logic         dump,
  output logic [5:0]   dump_chan,
  output logic         dump_first,

  input  logic         control_write,
  input  logic [5:0]   control_chan,
  input  logic         control_enable,
  output logic [2:0]   control_status,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [5:0]   access_chan,
  input  logic [2:0]   access_word,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  output logic         running,
  output logic         overrun,
  output logic         pass_done
);

  import trk_pkg::*;

  localparam logic [5:0] LAST_CHAN = 6'(CHANNELS - 1);

  logic [CHANNELS-1:0] enable;
  logic [CHANNELS-1:0] fresh;
  logic [CHANNELS-1:0] clear;
  logic         start_pending;
  logic         in_turn;
  logic [8:0]   turn;
  logic [5:0]   chan;
  logic         pass_half;
  logic         start;
  logic         open_turn;
  logic         finish;
  logic         reading;
  logic [7:0]   word;
  logic [6:1]   stage_valid;
  logic [6:1]   stage_last;
  logic [5:1]   stage_epoch;
  logic         word_epoch;
  logic         acc_read;
  logic [1:0]   acc_read_q;
  logic         acc_fresh;
  logic         quiet;
  logic         rmw_start;
  logic         rmw_busy;
  logic         refreshed;

  // pass order
  assign open_turn = running && !in_turn && enable[chan];
  assign finish = running && ((!in_turn && !enable[chan]) || (in_turn && turn == 9'd263));
  assign start = (swap || start_pending) && !running && !rmw_busy && !rmw_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      start_pending <= 1'b0;
      in_turn <= 1'b0;
      turn <= 9'd0;
      chan <= 6'd0;
      pass_half <= 1'b0;
      overrun <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      // a swap that finds a pass running leaves its block waiting, and one that finds a block
      // waiting replaces that block, which is then skipped: both set overrun
      overrun <= swap && (running || start_pending);
      pass_done <= 1'b0;
      if (swap && !start) begin
        start_pending <= 1'b1;
      end
      if (start) begin
        start_pending <= 1'b0;
        running <= 1'b1;
        pass_half <= !fill_half;
        chan <= 6'd0;
      end
      if (open_turn) begin
        in_turn <= 1'b1;
        turn <= 9'd1;
      end else if (in_turn) begin
        turn <= turn + 9'd1;
      end
      if (finish) begin
        in_turn <= 1'b0;
        chan <= chan + 6'd1;
        if (chan == LAST_CHAN) begin
          running <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  // turn strobes, registered for the clock gates they drive
  always_ff @(posedge clk) begin
    if (rst) begin
      nco_load <= 1'b0;
      nco_prime <= 1'b0;
      acc_read <= 1'b0;
      acc_read_q <= 2'b00;
      reading <= 1'b0;
    end else begin
      nco_load <= in_turn && (turn == 9'd1);
      nco_prime <= nco_load;
      acc_read <= in_turn && (turn == 9'd3);
      acc_read_q <= {acc_read_q[0], acc_read};
      if (nco_load) begin
        reading <= 1'b1;
      end else if (word == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  assign acc_load = acc_read_q[1];

  logic [5:0] acc_chan;

  always_ff @(posedge clk) begin
    if (nco_load) begin
      turn_band <= state_rdata[223:222];
    end
    if (reading) begin
      word <= word + 8'd1;
    end else begin
      word <= 8'd0;
    end
  end

  // flags and channel of the turn, sampled the cycle before the load
  always_ff @(posedge clk) begin
    if (acc_read_q[0]) begin
      acc_clear <= clear[chan];
      acc_fresh <= fresh[chan];
      acc_chan <= chan;
    end
  end

  // word pipeline from the ring address to the accumulate
  assign word_epoch = epoch_valid[pass_half] && (word == epoch_index[pass_half*8 +: 8]);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], reading};
      stage_last <= {stage_last[5:1], reading && (word == 8'd255)};
    end
    stage_epoch <= {stage_epoch[4:1], word_epoch};
  end

  assign read_enable = reading;
  assign read_addr = word;
  assign read_band = turn_band;
  assign read_half = pass_half;
  assign nco_step = stage_valid[2];
  assign snap_write = stage_valid[2] && stage_epoch[2];
  assign tap_valid = stage_valid[3];
  assign total_valid = stage_valid[4];
  assign add_valid = stage_valid[5];
  assign add_epoch = stage_epoch[5];

  // enables, fresh and clear flags
  // An enable write wins over the dump that clears fresh and over the turn that clears clear. A
  // write that lands after the load of the active channel also keeps fresh set through the dump of
  // that turn, to make it act from the next turn like a write of words 0 to 7.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
      fresh <= '1;
      clear <= '1;
      refreshed <= 1'b0;
    end else begin
      if (acc_read_q[0]) begin
        refreshed <= control_write && (control_chan == chan);
        clear[chan] <= 1'b0;
      end else if (control_write && (control_chan == acc_chan)) begin
        refreshed <= 1'b1;
      end
      if (dump && !refreshed) begin
        fresh[acc_chan] <= 1'b0;
      end
      if (control_write) begin
        enable[control_chan] <= control_enable;
        fresh[control_chan] <= 1'b1;
        clear[control_chan] <= 1'b1;
      end
    end
  end

  assign control_status = {clear[control_chan], fresh[control_chan], enable[control_chan]};
  assign dump_chan = acc_chan;
  assign dump_first = acc_fresh;

  // register access to state SRAM A between the load and the store of a turn
  logic [2:1]   rmw_stage;
  logic         rmw_write;
  logic         held;
  logic [255:0] merged;
  logic [31:0]  word_mask;

  assign quiet = (in_turn && turn >= 9'd4 && turn <= 9'd256) || (!running && !start_pending && !swap);
  assign held = access_write && in_turn && (access_chan == chan);
  assign rmw_busy = |rmw_stage;
  assign rmw_start = access_valid && !rmw_busy && !access_done && quiet && !held;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_stage <= 2'b00;
      access_done <= 1'b0;
    end else begin
      rmw_stage <= {rmw_stage[1], rmw_start};
      access_done <= rmw_stage[2];
    end
  end

  assign rmw_write = rmw_stage[2] && access_write;
  assign word_mask = (access_word == 3'd3) ? 32'h3fff_ffff : 32'hffff_ffff;

  // a variable part-select write is spelled out as a loop, because some readers of the
  // RTL give a negative base for it and then write zeros
  always_comb begin
    merged = state_rdata;
    for (int i = 0; i < 8; i++) begin
      if (access_word == 3'(i)) begin
        merged[32*i +: 32] = access_wdata & word_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_stage[2]) begin
      access_rdata <= access_write ? 32'd0 : state_rdata[32*access_word +: 32];
    end
  end

  // state SRAM A, NCO and code state
  logic         a_store;
  logic         a_ce;
  logic         a_we;
  logic [5:0]   a_addr;
  logic [255:0] a_wdata;

  assign a_store = stage_valid[3] && stage_last[3];
  assign a_ce = open_turn || a_store || rmw_start || rmw_write;
  assign a_we = a_store || rmw_write;
  assign a_addr = (rmw_start || rmw_write) ? access_chan : chan;
  assign a_wdata = a_store ? state_wdata : merged;

  sram_64x256 u_state_a (
    .clk   (clk),
    .ce    (a_ce),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (state_rdata)
  );

  // state SRAM B, accumulators and epoch count
  logic b_store;

  assign b_store = stage_valid[6] && stage_last[6];

  sram_64x256 u_state_b (
    .clk   (clk),
    .ce    (acc_read || b_store),
    .we    (b_store),
    .addr  (b_store ? acc_chan : chan),
    .wdata (acc_wdata),
    .rdata (acc_rdata)
  );

endmodule
