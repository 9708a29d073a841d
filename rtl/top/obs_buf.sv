module obs_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_end,
  input  logic         block_epoch,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_accept,
  output logic         obs_valid,
  output logic [127:0] obs_data,
  input  logic         obs_ready,
  output logic         drop_epoch,
  output logic         drop_record,
  output logic         record_sent,
  output logic [3:0]   bank_states
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  logic [1:0]   state [2];
  logic [1:0]   state_next [2];
  logic [8:0]   count [2];
  logic [8:0]   fill_count;
  logic         fill_bank;
  logic         last_full_bank;
  logic         read_bank;
  logic [8:0]   read_ptr;
  logic [1:0]   read_pending;
  logic         next_valid;
  logic [1:0]   read_enable;
  logic [7:0]   read_addr;
  logic [127:0] bank_rdata [2];

  logic         filling;
  logic         write_now;
  logic [8:0]   fill_next;
  logic [1:0]   full;
  logic         new_epoch;
  logic         pick_ok;
  logic         pick_bank;
  logic         reading;
  logic         read_done;
  logic         start_read;
  logic         read_pick;
  logic         issue;
  logic         port_free;
  logic         port_load;

  // fill side
  assign filling = state[fill_bank] == FILLING;
  assign rec_accept = filling && !fill_count[8];
  assign write_now = rec_valid && rec_accept;
  assign fill_next = fill_count + {8'd0, write_now};

  // a free bank for a new epoch, bank 0 first
  assign new_epoch = block_end && block_epoch;
  assign pick_ok = state[0] == FREE || state[1] == FREE;
  assign pick_bank = state[0] != FREE;

  // read side
  assign reading = state[read_bank] == READING;
  assign issue = reading && read_ptr != count[read_bank] && read_pending == 2'd0 && !next_valid;
  assign read_done = reading && read_ptr == count[read_bank] && read_pending == 2'd0 && !next_valid && !obs_valid;

  // oldest full bank first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full[b] = state[b] == FULL && count[b] != 9'd0;
    end
  end

  assign start_read = !reading && (full[0] || full[1]);
  assign read_pick = (full[0] && full[1]) ? !last_full_bank : full[1];

  // bank states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      case (state[b])
        FREE: begin
          if (new_epoch && pick_bank == b[0]) begin
            state_next[b] = FILLING;
          end
        end
        FILLING: begin
          if (block_end) begin
            state_next[b] = FULL;
          end
        end
        FULL: begin
          if (count[b] == 9'd0) begin
            state_next[b] = FREE;
          end else if (start_read && read_pick == b[0]) begin
            state_next[b] = READING;
          end
        end
        default: begin
          if (read_done) begin
            state_next[b] = FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else begin
        state[b] <= state_next[b];
      end
    end
  end

  // fill pointer and record counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      last_full_bank <= 1'b0;
      fill_count <= 9'd0;
    end else if (block_end) begin
      if (filling) begin
        last_full_bank <= fill_bank;
      end
      if (new_epoch && pick_ok) begin
        fill_bank <= pick_bank;
      end
      fill_count <= 9'd0;
    end else begin
      fill_count <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (block_end && filling && fill_bank == b[0]) begin
        count[b] <= fill_next;
      end
    end
  end

  // readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_ptr <= 9'd0;
      read_pending <= 2'd0;
      read_enable <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], issue};
      read_enable[0] <= issue && !read_bank;
      read_enable[1] <= issue && read_bank;
      if (start_read) begin
        read_bank <= read_pick;
        read_ptr <= 9'd0;
      end else if (issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_ptr[7:0];
  end

  // bank memories
  // reads are issued from registers beside the macros. a write goes straight
  // from rec_valid, and the filling bank is never the one being read.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;

    assign bank_write = write_now && fill_bank == b;

    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_write || read_enable[b]),
      .we    (bank_write),
      .addr  (bank_write ? fill_count[7:0] : read_addr),
      .wdata (rec_data),
      .rdata (bank_rdata[b])
    );
  end

  // output port
  // the read data stays in the bank's output register until the next read of
  // that bank, because the macro holds its output while not enabled, so that
  // register serves as the stage behind the port register. only the port
  // register and the next-valid flag see obs_ready unregistered.
  assign port_free = !obs_valid || obs_ready;
  assign port_load = next_valid && port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      obs_valid <= 1'b0;
    end else begin
      if (port_load) begin
        next_valid <= 1'b0;
      end else if (read_pending[1]) begin
        next_valid <= 1'b1;
      end
      if (port_free) begin
        obs_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      obs_data <= bank_rdata[read_bank];
    end
  end

  // events for the top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_epoch <= 1'b0;
      drop_record <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      drop_epoch <= new_epoch && !pick_ok;
      drop_record <= rec_valid && !write_now;
      record_sent <= obs_valid && obs_ready;
    end
  end

  assign bank_states = {state[1], state[0]};

endmodule
