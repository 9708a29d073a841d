module dump_bus_formal (
  input logic                  clk,
  input logic                  rst_n,
  input logic [3:0]            snap_write,
  input logic [3:0][116:0]     snap,
  input logic [3:0]            sums_write,
  input logic [3:0][262:0]     sums,
  input logic                  out_ready
);

  // resets as in trk_top and trk_part
  logic       core_rst_n;
  logic       top_rst_n;
  logic [3:0] part_rst_n;

  rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
    part_rst_n <= {4{core_rst_n}};
  end

  // partitions
  // their free inputs are ports of the harness, because the reader ties an
  // undriven wire marked anyseq to x and the prover then sees it as constant.
  logic [3:0]   dump_valid;
  logic [3:0]   dump_last;
  logic [23:0]  dump_chan;
  logic [959:0] dump_data;
  logic [3:0]   dump_ready;

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic reset_q;
    logic overflow;

    // reset flop of trk_part with scan_mode low
    always_ff @(posedge clk) begin
      reset_q <= !part_rst_n[p];
    end

    dump_port u_dump_port (
      .clk              (clk),
      .rst              (reset_q),
      .scan_en          (1'b0),
      .snap_write       (snap_write[p]),
      .snap_code_phase  (snap[p][31:0]),
      .snap_gen_count   (snap[p][52:32]),
      .snap_carr_phase  (snap[p][84:53]),
      .snap_carr_cycles (snap[p][106:85]),
      .snap_code_type   (snap[p][109:107]),
      .snap_band        (snap[p][111:110]),
      .snap_nh_index    (snap[p][116:112]),
      .sums_write       (sums_write[p]),
      .sums_data        (sums[p][239:0]),
      .sums_count       (sums[p][255:240]),
      .sums_first       (sums[p][256]),
      .sums_chan        (sums[p][262:257]),
      .dump_ready       (dump_ready[p]),
      .dump_valid       (dump_valid[p]),
      .dump_last        (dump_last[p]),
      .dump_chan        (dump_chan[6*p +: 6]),
      .dump_data        (dump_data[240*p +: 240]),
      .overflow         (overflow)
    );
  end

  // arbiter
  dump_arb u_dump_arb (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .dump_valid      (dump_valid),
    .dump_last       (dump_last),
    .dump_chan       (dump_chan),
    .dump_data       (dump_data),
    .dump_ready      (dump_ready),
    .out_valid       (),
    .out_ready       (out_ready),
    .out_entry       (),
    .out_sums        (),
    .out_code_phase  (),
    .out_gen_count   (),
    .out_carr_phase  (),
    .out_carr_cycles (),
    .out_epoch_count (),
    .out_first       (),
    .out_code_type   (),
    .out_band        ()
  );

  // power-up reset
  // rst_n is held low in the first two cycles and is free after them. the
  // arbiter and then the partitions have taken their reset by cycle 5, so the
  // checks start there.
  logic [2:0] cycle = '0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (cycle != 3'd5) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign checking = cycle == 3'd5;

  always_comb begin
    if (cycle < 3'd2) begin
      assume (!rst_n);
    end
  end

  // arbiter states, as enumerated in dump_arb
  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] OUT = 2'd3;

  logic [1:0] state;
  logic       beat_valid;
  logic       beat_last;
  logic       have_beat0;

  assign state = u_dump_arb.state;
  assign beat_valid = u_dump_arb.beat_valid;
  assign beat_last = u_dump_arb.beat_last;
  assign have_beat0 = u_dump_arb.have_beat0;

  // retry arm of CHECK never taken
  always_comb begin
    if (checking) begin
      assert (!(state == CHECK && !beat_valid && have_beat0));
    end
  end

  // the beat register loads only in ASK, and the arbiter reaches OUT only through CHECK, so the
  // band that it offers holds from the cycle before the offer until the take
  localparam logic [1:0] ASK = 2'd1;

  logic [1:0] state_before;

  always_ff @(posedge clk) begin
    state_before <= state;
  end

  always_comb begin
    if (checking && state == OUT) begin
      assert (state_before != ASK);
    end
  end

  // induction helper
  // a partition that offers beat 0 still holds the entry for beat 1.
  for (genvar p = 0; p < 4; p++) begin : g_check
    always_comb begin
      if (checking && dump_valid[p] && !dump_last[p]) begin
        assert (g_part[p].u_dump_port.beat);
        assert (g_part[p].u_dump_port.entry_valid[g_part[p].u_dump_port.head]);
      end
    end
  end

  // reachable dumps
  always_comb begin
    if (checking) begin
      cover (state == CHECK && beat_valid && !beat_last);
      cover (state == CHECK && beat_valid && have_beat0);
      cover (state == OUT && !out_ready && dump_valid == 4'b1111);
    end
  end

endmodule
