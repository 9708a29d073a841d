module trk_top (
  input  logic         clk_adc,
  input  logic         rst_adc_n,
  input  logic [1:0]   adc_l1_i,
  input  logic [1:0]   adc_l1_q,
  input  logic [1:0]   adc_l2_i,
  input  logic [1:0]   adc_l2_q,
  input  logic [1:0]   adc_l5_i,
  input  logic [1:0]   adc_l5_q,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         obs_valid,
  output logic [127:0] obs_data,
  input  logic         obs_ready,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch_strobe,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic         core_rst_n;
  logic         top_rst_n;
  logic         adc_rst_n;
  logic         reg_rst_n;
  logic [3:0]   part_rst_n;

  logic [95:0]  adc_word;
  logic         adc_toggle;

  logic         smp_valid;
  logic [95:0]  smp_data;
  logic         smp_epoch;
  logic [31:0]  word_count;
  logic         block_end;
  logic         block_epoch;
  logic [13:0]  context_short;
  logic [17:0]  context_cm;
  logic [23:0]  context_cl;
  logic         context_restart;
  logic         epoch_event;
  logic         gap_event;
  logic         collision_event;

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ready;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;

  logic [3:0]   dump_valid;
  logic [3:0]   dump_last;
  logic [23:0]  dump_chan;
  logic [959:0] dump_data;
  logic [3:0]   dump_ready;
  logic [15:0]  part_scan_out;

  logic         dump_out_valid;
  logic         dump_out_ready;
  logic [7:0]   dump_entry;
  logic [239:0] dump_sums;
  logic [15:0]  dump_code_phase;
  logic [20:0]  dump_gen_count;
  logic [15:0]  dump_carr_phase;
  logic [21:0]  dump_carr_cycles;
  logic [15:0]  dump_epoch_count;
  logic         dump_first;
  logic [2:0]   dump_code_type;
  logic [1:0]   dump_band;

  logic         meas_valid;
  logic         meas_ready;
  logic         meas_write;
  logic [7:0]   meas_entry;
  logic [2:0]   meas_word;
  logic [31:0]  meas_wdata;
  logic         meas_done;
  logic [31:0]  meas_rdata;
  logic [23:0]  lock_upper;
  logic [23:0]  lock_lower;
  logic [3:0]   lock_target;
  logic [3:0]   smooth_limit;
  logic [15:0]  slip_limit;
  logic         dump_event;
  logic         loss_event;

  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_accept;
  logic         drop_epoch;
  logic         drop_record;
  logic         record_sent;
  logic [3:0]   bank_states;

  // resets
  rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_adc_rst_sync (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .rst_out_n (adc_rst_n)
  );

  rst_sync u_reg_rst_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // the core reset is registered once more for the top's own logic and once
  // for each partition, so that every copy is a flop of its own placed near
  // its loads.
  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
    part_rst_n <= {4{core_rst_n}};
  end

  // samples
  adc_pack u_adc_pack (
    .clk_adc     (clk_adc),
    .rst_adc_n   (adc_rst_n),
    .l1_i        (adc_l1_i),
    .l1_q        (adc_l1_q),
    .l2_i        (adc_l2_i),
    .l2_q        (adc_l2_q),
    .l5_i        (adc_l5_i),
    .l5_q        (adc_l5_q),
    .word        (adc_word),
    .toggle      (adc_toggle)
  );

  smp_bcast u_smp_bcast (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .adc_word        (adc_word),
    .adc_toggle      (adc_toggle),
    .adc_rst_n       (adc_rst_n),
    .epoch_strobe    (epoch_strobe),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_epoch       (smp_epoch),
    .word_count      (word_count),
    .block_end       (block_end),
    .block_epoch     (block_epoch),
    .context_short   (context_short),
    .context_cm      (context_cm),
    .context_cl      (context_cl),
    .context_restart (context_restart),
    .epoch_event     (epoch_event),
    .gap_event       (gap_event),
    .collision_event (collision_event)
  );

  // register port
  reg_bridge u_reg_bridge (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (top_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .meas_valid      (meas_valid),
    .meas_ready      (meas_ready),
    .meas_write      (meas_write),
    .meas_entry      (meas_entry),
    .meas_word       (meas_word),
    .meas_wdata      (meas_wdata),
    .meas_done       (meas_done),
    .meas_rdata      (meas_rdata),
    .lock_upper      (lock_upper),
    .lock_lower      (lock_lower),
    .lock_target     (lock_target),
    .smooth_limit    (smooth_limit),
    .slip_limit      (slip_limit),
    .word_count      (word_count),
    .bank_states     (bank_states),
    .epoch_event     (epoch_event),
    .gap_event       (gap_event),
    .collision_event (collision_event),
    .drop_epoch      (drop_epoch),
    .drop_record     (drop_record),
    .record_sent     (record_sent),
    .dump_event      (dump_event),
    .loss_event      (loss_event)
  );

  // partitions, index 0 to 3 for NW, SW, NE and SE
  trk_part u_part_nw (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_epoch  (smp_epoch),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .dump_valid (dump_valid[0]),
    .dump_last  (dump_last[0]),
    .dump_chan  (dump_chan[5:0]),
    .dump_data  (dump_data[239:0]),
    .dump_ready (dump_ready[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (part_scan_out[3:0])
  );

  trk_part u_part_sw (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_epoch  (smp_epoch),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .dump_valid (dump_valid[1]),
    .dump_last  (dump_last[1]),
    .dump_chan  (dump_chan[11:6]),
    .dump_data  (dump_data[479:240]),
    .dump_ready (dump_ready[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (part_scan_out[7:4])
  );

  trk_part u_part_ne (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_epoch  (smp_epoch),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .dump_valid (dump_valid[2]),
    .dump_last  (dump_last[2]),
    .dump_chan  (dump_chan[17:12]),
    .dump_data  (dump_data[719:480]),
    .dump_ready (dump_ready[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (part_scan_out[11:8])
  );

  trk_part u_part_se (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_epoch  (smp_epoch),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .dump_valid (dump_valid[3]),
    .dump_last  (dump_last[3]),
    .dump_chan  (dump_chan[23:18]),
    .dump_data  (dump_data[959:720]),
    .dump_ready (dump_ready[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (part_scan_out[15:12])
  );

  // measurement
  dump_arb u_dump_arb (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .dump_valid      (dump_valid),
    .dump_last       (dump_last),
    .dump_chan       (dump_chan),
    .dump_data       (dump_data),
    .dump_ready      (dump_ready),
    .out_valid       (dump_out_valid),
    .out_ready       (dump_out_ready),
    .out_entry       (dump_entry),
    .out_sums        (dump_sums),
    .out_code_phase  (dump_code_phase),
    .out_gen_count   (dump_gen_count),
    .out_carr_phase  (dump_carr_phase),
    .out_carr_cycles (dump_carr_cycles),
    .out_epoch_count (dump_epoch_count),
    .out_first       (dump_first),
    .out_code_type   (dump_code_type),
    .out_band        (dump_band)
  );

  meas u_meas (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .dump_valid       (dump_out_valid),
    .dump_ready       (dump_out_ready),
    .dump_entry       (dump_entry),
    .dump_sums        (dump_sums),
    .dump_code_phase  (dump_code_phase),
    .dump_gen_count   (dump_gen_count),
    .dump_carr_phase  (dump_carr_phase),
    .dump_carr_cycles (dump_carr_cycles),
    .dump_epoch_count (dump_epoch_count),
    .dump_first       (dump_first),
    .dump_code_type   (dump_code_type),
    .dump_band        (dump_band),
    .reg_valid        (meas_valid),
    .reg_ready        (meas_ready),
    .reg_write        (meas_write),
    .reg_entry        (meas_entry),
    .reg_word         (meas_word),
    .reg_wdata        (meas_wdata),
    .reg_done         (meas_done),
    .reg_rdata        (meas_rdata),
    .lock_upper       (lock_upper),
    .lock_lower       (lock_lower),
    .lock_target      (lock_target),
    .smooth_limit     (smooth_limit),
    .slip_limit       (slip_limit),
    .context_short    (context_short),
    .context_cm       (context_cm),
    .context_cl       (context_cl),
    .context_restart  (context_restart),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_accept       (rec_accept),
    .dump_event       (dump_event),
    .loss_event       (loss_event)
  );

  obs_buf u_obs_buf (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .block_end   (block_end),
    .block_epoch (block_epoch),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_accept  (rec_accept),
    .obs_valid   (obs_valid),
    .obs_data    (obs_data),
    .obs_ready   (obs_ready),
    .drop_epoch  (drop_epoch),
    .drop_record (drop_record),
    .record_sent (record_sent),
    .bank_states (bank_states)
  );

  // scan chains of the top are stitched after synthesis
  assign scan_out = {4'd0, part_scan_out};

endmodule
