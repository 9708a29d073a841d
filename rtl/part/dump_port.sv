module dump_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         snap_write,
  input  logic [31:0]  snap_code_phase,
  input  logic [20:0]  snap_gen_count,
  input  logic [31:0]  snap_carr_phase,
  input  logic [21:0]  snap_carr_cycles,
  input  logic [2:0]   snap_code_type,
  input  logic [1:0]   snap_band,
  input  logic [4:0]   snap_nh_index,
  input  logic         sums_write,
  input  logic [239:0] sums_data,
  input  logic [15:0]  sums_count,
  input  logic         sums_first,
  input  logic [5:0]   sums_chan,

  input  logic         dump_ready,
  output logic         dump_valid,
  output logic         dump_last,
  output logic [5:0]   dump_chan,
  output logic [239:0] dump_data,

  output logic         overflow
);

  // two whole dumps, each snapshot written three cycles ahead of its sums
  logic [1:0]   entry_valid;
  logic         tail;
  logic         head;
  logic         reserved;
  logic [116:0] entry_snap [2];
  logic [16:0]  entry_count [2];
  logic [239:0] entry_sums [2];
  logic [5:0]   entry_chan [2];
  logic [1:0]   snap_clk;
  logic [1:0]   sums_clk;
  logic         take;
  logic         beat;
  logic         output_clk;
  logic         free;

  assign free = !entry_valid[tail] && !reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= 1'b0;
      if (snap_write) begin
        reserved <= free;
        overflow <= !free;
      end else if (sums_write) begin
        reserved <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    clk_gate u_snap_gate (
      .clk         (clk),
      .enable      (snap_write && free && (tail == e[0])),
      .test_enable (scan_en),
      .gclk        (snap_clk[e])
    );

    clk_gate u_sums_gate (
      .clk         (clk),
      .enable      (sums_write && reserved && (tail == e[0])),
      .test_enable (scan_en),
      .gclk        (sums_clk[e])
    );

    logic [116:0] snap;
    logic [239:0] sums;
    logic [5:0]   chan;
    logic [16:0]  count;

    always_ff @(posedge snap_clk[e]) begin
      snap <= {snap_nh_index, snap_band, snap_code_type, snap_carr_cycles, snap_carr_phase, snap_gen_count,
               snap_code_phase};
    end

    always_ff @(posedge sums_clk[e]) begin
      sums <= sums_data;
      chan <= sums_chan;
      count <= {sums_first, sums_count};
    end

    assign entry_snap[e] = snap;
    assign entry_sums[e] = sums;
    assign entry_chan[e] = chan;
    assign entry_count[e] = count;
  end

  // output beats, the ready input goes straight to the gate so that a beat never repeats
  assign take = !dump_valid || dump_ready;

  clk_gate u_output_gate (
    .clk         (clk),
    .enable      (take && entry_valid[head]),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dump_chan <= entry_chan[head];
    if (beat) begin
      dump_data <= {106'd0, entry_snap[head][116:107], entry_count[head], entry_snap[head][106:0]};
    end else begin
      dump_data <= entry_sums[head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      tail <= 1'b0;
      head <= 1'b0;
      beat <= 1'b0;
      dump_valid <= 1'b0;
      dump_last <= 1'b0;
    end else begin
      if (sums_write && reserved) begin
        entry_valid[tail] <= 1'b1;
        tail <= !tail;
      end
      if (take) begin
        dump_valid <= entry_valid[head];
        dump_last <= beat;
        if (entry_valid[head]) begin
          beat <= !beat;
          if (beat) begin
            entry_valid[head] <= 1'b0;
            head <= !head;
          end
        end
      end
    end
  end

endmodule
