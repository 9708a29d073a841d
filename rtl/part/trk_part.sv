module trk_part (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [95:0]  smp_data,
  input  logic         smp_epoch,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  output logic         dump_valid,
  output logic         dump_last,
  output logic [5:0]   dump_chan,
  output logic [239:0] dump_data,
  input  logic         dump_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [trk_pkg::PART_CHAINS-1:0] scan_in,
  output logic [trk_pkg::PART_CHAINS-1:0] scan_out
);

  import trk_pkg::*;

  // Stop any build or simulation with LANES other than 8, because the two cycles per word that
  // fewer lanes need are not built.
  initial begin
    assert (LANES == 8)
    else $fatal(1, "trk_part supports LANES = 8 only");
  end

  // reset and sample inputs
  logic        reset_q;
  logic        rst;
  logic        sample_clk;
  logic        sample_valid;
  logic        sample_epoch;
  logic [95:0] sample_data;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign rst = scan_mode ? !rst_n : reset_q;

  clk_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= smp_data;
    sample_epoch <= smp_epoch;
  end

  // the pin qualifies the word directly, so a word in the first cycle after reset is kept
  always_ff @(posedge clk) begin
    sample_valid <= smp_valid && rst_n;
  end

  // sample ring
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [1:0]  read_band;
  logic        read_half;
  logic [31:0] read_data;
  logic        swap;
  logic        fill_half;
  logic [1:0]  epoch_valid;
  logic [15:0] epoch_index;
  logic        epoch_collision;

  ring u_ring (
    .clk             (clk),
    .rst             (rst),
    .smp_valid       (sample_valid),
    .smp_data        (sample_data),
    .smp_epoch       (sample_epoch),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .read_band       (read_band),
    .read_half       (read_half),
    .read_data       (read_data),
    .swap            (swap),
    .fill_half       (fill_half),
    .epoch_valid     (epoch_valid),
    .epoch_index     (epoch_index),
    .epoch_collision (epoch_collision)
  );

  // channel sequencer
  logic         nco_load;
  logic         nco_prime;
  logic         nco_step;
  logic         snap_write;
  logic [1:0]   turn_band;
  logic [255:0] state_rdata;
  logic [255:0] state_wdata;
  logic         tap_valid;
  logic         total_valid;
  logic         add_valid;
  logic         add_epoch;
  logic         acc_load;
  logic         acc_clear;
  logic [255:0] acc_rdata;
  logic [255:0] acc_wdata;
  logic         dump;
  logic [5:0]   dump_source;
  logic         dump_first;
  logic         control_write;
  logic [5:0]   control_chan;
  logic         control_enable;
  logic [2:0]   control_status;
  logic         access_valid;
  logic         access_write;
  logic [5:0]   access_chan;
  logic [2:0]   access_word;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         running;
  logic         overrun;
  logic         pass_done;
  logic         dump_overflow;

  chan_seq u_chan_seq (
    .clk            (clk),
    .rst            (rst),
    .swap           (swap),
    .fill_half      (fill_half),
    .epoch_valid    (epoch_valid),
    .epoch_index    (epoch_index),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_band      (read_band),
    .read_half      (read_half),
    .nco_load       (nco_load),
    .nco_prime      (nco_prime),
    .nco_step       (nco_step),
    .snap_write     (snap_write),
    .turn_band      (turn_band),
    .state_rdata    (state_rdata),
    .state_wdata    (state_wdata),
    .tap_valid (tap_valid),
    .total_valid    (total_valid),
    .add_valid      (add_valid),
    .add_epoch      (add_epoch),
    .acc_load       (acc_load),
    .acc_clear      (acc_clear),
    .acc_rdata      (acc_rdata),
    .acc_wdata      (acc_wdata),
    .dump           (dump),
    .dump_chan      (dump_source),
    .dump_first     (dump_first),
    .control_write      (control_write),
    .control_chan       (control_chan),
    .control_enable     (control_enable),
    .control_status     (control_status),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_chan        (access_chan),
    .access_word        (access_word),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .running        (running),
    .overrun        (overrun),
    .pass_done      (pass_done)
  );

  // code and carrier NCOs
  logic [31:0] code_phase;
  logic [29:0] code_rate;
  logic [9:0]  slew;
  logic [26:0] code_state;
  logic [4:0]  nh_index;
  logic [26:0] code_init;
  logic [2:0]  code_type;
  logic [20:0] gen_count;
  logic [5:0]  window;
  logic [4:0]  spacing;
  logic        slewing;
  logic [31:0] code_times3;
  logic [32:0] code_times5;
  logic [32:0] code_times7;
  logic [31:0] carr_phase;
  logic [31:0] carr_rate;
  logic [21:0] carr_cycles;
  logic [31:0] carr_times3;
  logic [31:0] carr_times5;
  logic [31:0] carr_times7;

  code_nco u_code_nco (
    .clk            (clk),
    .scan_en        (scan_en),
    .load           (nco_load),
    .prime          (nco_prime),
    .step           (nco_step),
    .load_phase     (state_rdata[95:64]),
    .load_rate      (state_rdata[125:96]),
    .load_slew      (state_rdata[159:150]),
    .load_state     (state_rdata[186:160]),
    .load_nh_index  (state_rdata[191:187]),
    .load_init      (state_rdata[218:192]),
    .load_type      (state_rdata[221:219]),
    .load_gen_count (state_rdata[244:224]),
    .load_window    (state_rdata[250:245]),
    .load_spacing   (state_rdata[255:251]),
    .code_phase     (code_phase),
    .code_rate      (code_rate),
    .slew           (slew),
    .code_state     (code_state),
    .nh_index       (nh_index),
    .code_init      (code_init),
    .code_type      (code_type),
    .gen_count      (gen_count),
    .window         (window),
    .spacing        (spacing),
    .slewing        (slewing),
    .rate_times3    (code_times3),
    .rate_times5    (code_times5),
    .rate_times7    (code_times7)
  );

  carr_nco u_carr_nco (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (nco_load),
    .prime       (nco_prime),
    .step        (nco_step),
    .load_phase  (state_rdata[31:0]),
    .load_rate   (state_rdata[63:32]),
    .load_cycles (state_rdata[149:128]),
    .carr_phase  (carr_phase),
    .carr_rate   (carr_rate),
    .carr_cycles (carr_cycles),
    .rate_times3 (carr_times3),
    .rate_times5 (carr_times5),
    .rate_times7 (carr_times7)
  );

  // state word layout follows the register view, word w at bits 32w+31:32w
  assign state_wdata = {spacing, window, gen_count,
                        turn_band, code_type, code_init,
                        nh_index, code_state,
                        slew, carr_cycles,
                        2'd0, code_rate,
                        code_phase,
                        carr_rate,
                        carr_phase};

  // lanes
  logic       phase_clk;
  logic       tap_clk;
  logic [5:0] window_q;
  logic [5:0] window_zero;
  logic [5:0] zero_next;
  logic       is_l2c;
  logic [4:0] tap_zero [LANES];
  logic [4:0] tap_negative [LANES];
  logic [4:0] wiped_i [LANES];
  logic [4:0] wiped_q [LANES];

  clk_gate u_phase_gate (
    .clk         (clk),
    .enable      (nco_step),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  clk_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  // window chip i is chip n-2+i, the untracked L2C slots and slewing give zero
  assign is_l2c = (code_type == CODE_L2CM) || (code_type == CODE_L2CL);

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      zero_next[i] = slewing || (is_l2c && (gen_count[0] ^ i[0] ^ (code_type == CODE_L2CL)));
    end
  end

  always_ff @(posedge phase_clk) begin
    window_q <= window;
    window_zero <= zero_next;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [32:0] code_offset;
    logic [31:0] carr_offset;

    // lane j starts j samples on
    case (j)
      0: begin : g_offset
        assign code_offset = 33'd0;
        assign carr_offset = 32'd0;
      end
      1: begin : g_offset
        assign code_offset = {3'b000, code_rate};
        assign carr_offset = carr_rate;
      end
      2: begin : g_offset
        assign code_offset = {2'b00, code_rate, 1'b0};
        assign carr_offset = {carr_rate[30:0], 1'b0};
      end
      3: begin : g_offset
        assign code_offset = {1'b0, code_times3};
        assign carr_offset = carr_times3;
      end
      4: begin : g_offset
        assign code_offset = {1'b0, code_rate, 2'b00};
        assign carr_offset = {carr_rate[29:0], 2'b00};
      end
      5: begin : g_offset
        assign code_offset = code_times5;
        assign carr_offset = carr_times5;
      end
      6: begin : g_offset
        assign code_offset = {code_times3, 1'b0};
        assign carr_offset = {carr_times3[30:0], 1'b0};
      end
      default: begin : g_offset
        assign code_offset = code_times7;
        assign carr_offset = carr_times7;
      end
    endcase

    lane u_lane (
      .phase_clk    (phase_clk),
      .tap_clk      (tap_clk),
      .code_phase   (code_phase),
      .code_offset  (code_offset),
      .carr_phase   (carr_phase),
      .carr_offset  (carr_offset),
      .sample       (read_data[4*j +: 4]),
      .spacing      (spacing),
      .window       (window_q),
      .window_zero  (window_zero),
      .tap_zero     (tap_zero[j]),
      .tap_negative (tap_negative[j]),
      .wiped_i      (wiped_i[j]),
      .wiped_q      (wiped_q[j])
    );
  end

  // trees and accumulators
  logic [239:0] sums;
  logic [15:0]  epoch_count;
  logic [239:0] dump_sums;
  logic [15:0]  dump_count;

  acc u_acc (
    .clk          (clk),
    .scan_en      (scan_en),
    .tap_zero     (tap_zero),
    .tap_negative (tap_negative),
    .wiped_i      (wiped_i),
    .wiped_q      (wiped_q),
    .total_valid  (total_valid),
    .add_valid    (add_valid),
    .add_epoch    (add_epoch),
    .load         (acc_load),
    .load_clear   (acc_clear),
    .load_data    (acc_rdata),
    .sums         (sums),
    .epoch_count  (epoch_count),
    .dump         (dump),
    .dump_sums    (dump_sums),
    .dump_count   (dump_count)
  );

  assign acc_wdata = {epoch_count, sums};

  // dump buffer and bus
  dump_port u_dump_port (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .snap_write       (snap_write),
    .snap_code_phase  (code_phase),
    .snap_gen_count   (gen_count),
    .snap_carr_phase  (carr_phase),
    .snap_carr_cycles (carr_cycles),
    .snap_code_type   (code_type),
    .snap_band        (turn_band),
    .snap_nh_index    (nh_index),
    .sums_write       (dump),
    .sums_data        (dump_sums),
    .sums_count       (dump_count),
    .sums_first       (dump_first),
    .sums_chan        (dump_source),
    .dump_ready       (dump_ready),
    .dump_valid       (dump_valid),
    .dump_last        (dump_last),
    .dump_chan        (dump_chan),
    .dump_data        (dump_data),
    .overflow         (dump_overflow)
  );

  // configuration bus
  cfg_slave u_cfg_slave (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .control_write       (control_write),
    .control_chan        (control_chan),
    .control_enable      (control_enable),
    .control_status      (control_status),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_chan         (access_chan),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .running         (running),
    .overrun         (overrun),
    .epoch_collision (epoch_collision),
    .dump_overflow   (dump_overflow),
    .pass_done       (pass_done)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
