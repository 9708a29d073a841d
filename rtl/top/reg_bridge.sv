module reg_bridge (
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,
  output logic         meas_valid,
  input  logic         meas_ready,
  output logic         meas_write,
  output logic [7:0]   meas_entry,
  output logic [2:0]   meas_word,
  output logic [31:0]  meas_wdata,
  input  logic         meas_done,
  input  logic [31:0]  meas_rdata,
  output logic [23:0]  lock_upper,
  output logic [23:0]  lock_lower,
  output logic [3:0]   lock_target,
  output logic [3:0]   smooth_limit,
  output logic [15:0]  slip_limit,
  input  logic [31:0]  word_count,
  input  logic [3:0]   bank_states,
  input  logic         epoch_event,
  input  logic         gap_event,
  input  logic         collision_event,
  input  logic         drop_epoch,
  input  logic         drop_record,
  input  logic         record_sent,
  input  logic         dump_event,
  input  logic         loss_event
);

  typedef enum logic [2:0] {
    R_IDLE,
    R_SETUP,
    R_WAIT,
    R_ACK,
    R_RELEASE
  } reg_state_t;

  typedef enum logic [3:0] {
    C_IDLE,
    C_DECODE,
    C_START,
    C_ASK,
    C_CHECK,
    C_CFG_WAIT,
    C_MEAS_WAIT,
    C_DONE
  } core_state_t;

  reg_state_t  reg_state;
  logic        request;
  logic        field_write;
  logic [15:0] field_addr;
  logic [31:0] field_wdata;
  logic        done_sync;
  logic        reset_mark_sync;
  logic        reset_return;
  logic        start;

  core_state_t core_state;
  logic        request_sync;
  logic        reset_mark;
  logic        reset_return_sync;
  logic        core_free;
  logic        done;
  logic        abort;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [1:0]  target;
  logic [3:0]  ready_q;
  logic [3:0]  rvalid_q;
  logic [31:0] cfg_rdata_q;
  logic        finish;
  logic [31:0] finish_rdata;

  logic        space_part;
  logic        space_meas;
  logic        space_top;
  logic        top_write;
  logic [31:0] top_rdata;
  logic [31:0] top_rdata_q;
  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [7:0]  counter_step;
  logic [31:0] counter [8];

  // register side
  sync2 u_done_sync (
    .clk (clk_reg),
    .d   (done),
    .q   (done_sync)
  );

  // a core reset can be shorter than a clk_reg period, so the core keeps a mark of it until the
  // register side returns the mark. the register side acts on any done that it took before the
  // reset no later than it acts on the mark, and the core takes no request until the return has
  // been withdrawn again, so an access whose done was taken is never performed twice and its
  // read data stay put until they are loaded.
  sync2 u_reset_mark_sync (
    .clk (clk_reg),
    .d   (reset_mark),
    .q   (reset_mark_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reset_return <= 1'b0;
    end else begin
      reset_return <= reset_mark_sync;
    end
  end

  // the request fields load only as a request starts and have no reset, so
  // they stay put under every request that the core may still be reading.
  assign start = rst_reg_n && reg_state == R_IDLE && reg_req && !done_sync && !reset_mark_sync;

  always_ff @(posedge clk_reg) begin
    if (start) begin
      field_write <= reg_write;
      field_addr <= reg_addr;
      field_wdata <= reg_wdata;
    end
  end

  // the request level drops as soon as done is seen, so a core reset during
  // the host's acknowledge phase cannot repeat the access.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_state <= R_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (reg_state)
        R_IDLE: begin
          if (start) begin
            reg_state <= R_SETUP;
          end
        end
        R_SETUP: begin
          request <= 1'b1;
          reg_state <= R_WAIT;
        end
        R_WAIT: begin
          if (done_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= access_rdata;
            reg_state <= R_ACK;
          end
        end
        R_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_state <= R_RELEASE;
          end else if (reset_mark_sync) begin
            reg_ack <= 1'b0;
          end
        end
        default: begin
          if (!done_sync) begin
            reg_state <= R_IDLE;
          end
        end
      endcase
    end
  end

  // core side
  sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync2 u_reset_return_sync (
    .clk (clk),
    .d   (reset_return),
    .q   (reset_return_sync)
  );

  // core reset mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= 1'b1;
    end else if (reset_return_sync) begin
      reset_mark <= 1'b0;
    end
  end

  assign core_free = !reset_mark && !reset_return_sync;

  // partition answers, registered at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 4'd0;
      rvalid_q <= 4'd0;
    end else begin
      ready_q <= cfg_ready;
      rvalid_q <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_q <= cfg_rdata[32*target +: 32];
  end

  // request fields, held data qualified by the synchronized request level
  always_ff @(posedge clk) begin
    if (core_state == C_IDLE && request_sync && core_free) begin
      access_write <= field_write;
      access_addr <= field_addr;
      access_wdata <= field_wdata;
    end
  end

  assign target = access_addr[13:12];

  always_ff @(posedge clk) begin
    if (core_state == C_DECODE) begin
      space_part <= access_addr[15:14] == 2'b00;
      space_meas <= access_addr[15:11] == 5'b01000;
      space_top <= access_addr[15:8] == 8'h80;
      top_rdata_q <= top_rdata;
    end
  end

  always_comb begin
    finish = 1'b0;
    finish_rdata = 32'd0;
    case (core_state)
      C_START: begin
        if (space_top) begin
          finish = 1'b1;
          finish_rdata = top_rdata_q;
        end else if (!space_part && !space_meas) begin
          finish = 1'b1;
        end
      end
      C_CFG_WAIT: begin
        if (rvalid_q[target]) begin
          finish = 1'b1;
          finish_rdata = cfg_rdata_q;
        end
      end
      C_MEAS_WAIT: begin
        if (meas_done) begin
          finish = 1'b1;
          finish_rdata = meas_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  // cfg_valid is high for single cycles, and whether the partition took the
  // request is read from cfg_ready as registered at the spine a cycle later.
  // an operation whose request level falls before it ends still runs to the
  // end but does not raise done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      done <= 1'b0;
      abort <= 1'b0;
      cfg_valid <= 4'd0;
      meas_valid <= 1'b0;
    end else begin
      cfg_valid <= 4'd0;
      if (core_state != C_IDLE && core_state != C_DONE && !request_sync) begin
        abort <= 1'b1;
      end
      case (core_state)
        C_IDLE: begin
          abort <= 1'b0;
          if (request_sync && core_free) begin
            core_state <= C_DECODE;
          end
        end
        C_DECODE: begin
          core_state <= C_START;
        end
        C_START: begin
          if (space_part) begin
            cfg_valid[target] <= 1'b1;
            core_state <= C_ASK;
          end else if (space_meas) begin
            meas_valid <= 1'b1;
            core_state <= C_MEAS_WAIT;
          end
        end
        C_ASK: begin
          core_state <= C_CHECK;
        end
        C_CHECK: begin
          if (ready_q[target]) begin
            core_state <= C_CFG_WAIT;
          end else begin
            cfg_valid[target] <= 1'b1;
            core_state <= C_ASK;
          end
        end
        C_MEAS_WAIT: begin
          if (meas_ready) begin
            meas_valid <= 1'b0;
          end
        end
        C_DONE: begin
          if (!request_sync) begin
            done <= 1'b0;
            core_state <= C_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (finish) begin
        if (abort || !request_sync) begin
          core_state <= C_IDLE;
        end else begin
          done <= 1'b1;
          core_state <= C_DONE;
        end
      end
    end
  end

  // a write answers with zero, as the partitions do
  always_ff @(posedge clk) begin
    if (finish) begin
      access_rdata <= access_write ? 32'd0 : finish_rdata;
    end
  end

  // configuration bus, shared by the four partitions
  assign cfg_write = access_write;
  assign cfg_addr = access_addr[11:0];
  assign cfg_wdata = access_wdata;

  // measurement state access
  assign meas_write = access_write;
  assign meas_entry = access_addr[10:3];
  assign meas_word = access_addr[2:0];
  assign meas_wdata = access_wdata;

  // top registers
  assign top_write = core_state == C_START && space_top && access_write;

  always_comb begin
    case (access_addr[7:0])
      8'h00: top_rdata = 32'h54524b01;
      8'h01: top_rdata = {12'd0, 4'd4, 8'(trk_pkg::CHANNELS), 4'd0, 4'(trk_pkg::LANES)};
      8'h04: top_rdata = {8'd0, lock_upper};
      8'h05: top_rdata = {8'd0, lock_lower};
      8'h06: top_rdata = {28'd0, lock_target};
      8'h07: top_rdata = {28'd0, smooth_limit};
      8'h08: top_rdata = {16'd0, slip_limit};
      8'h10: top_rdata = {28'd0, status};
      8'h11: top_rdata = counter[0];
      8'h12: top_rdata = counter[1];
      8'h13: top_rdata = counter[2];
      8'h14: top_rdata = counter[3];
      8'h15: top_rdata = counter[4];
      8'h18: top_rdata = word_count;
      8'h19: top_rdata = counter[5];
      8'h1a: top_rdata = counter[6];
      8'h1b: top_rdata = counter[7];
      8'h1c: top_rdata = {28'd0, bank_states};
      default: top_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_upper <= 24'h000400;
      lock_lower <= 24'hfffc00;
      lock_target <= 4'd4;
      smooth_limit <= 4'd8;
      slip_limit <= 16'h03e8;
    end else if (top_write) begin
      case (access_addr[7:0])
        8'h04: lock_upper <= access_wdata[23:0];
        8'h05: lock_lower <= access_wdata[23:0];
        8'h06: lock_target <= access_wdata[3:0];
        8'h07: smooth_limit <= access_wdata[3:0];
        8'h08: slip_limit <= access_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // sticky status, write one to clear
  assign status_set = {loss_event, collision_event, gap_event, drop_epoch};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else if (top_write && access_addr[7:0] == 8'h10) begin
      status <= (status & ~access_wdata[3:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // event counters, cleared by core reset only
  assign counter_step = {record_sent, dump_event, epoch_event, loss_event, collision_event, gap_event,
                         drop_record, drop_epoch};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (counter_step[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
