module ring (
  input  logic        clk,
  input  logic        rst,

  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic        smp_epoch,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  input  logic [1:0]  read_band,
  input  logic        read_half,
  output logic [31:0] read_data,

  output logic        swap,
  output logic        fill_half,
  output logic [1:0]  epoch_valid,
  output logic [15:0] epoch_index,
  output logic        epoch_collision
);

  logic [7:0]  write_pointer;
  logic        word_done;
  logic [1:0]  bank_band;
  logic [31:0] bank_rdata [6];
  logic [1:0]  read_band_q [2];
  logic        read_half_q [2];
  logic        epoch_seen;

  // write side
  assign word_done = smp_valid && (write_pointer == 8'd255);
  assign epoch_seen = smp_valid && smp_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      fill_half <= 1'b0;
      swap <= 1'b0;
      epoch_valid <= 2'b00;
      epoch_collision <= 1'b0;
    end else begin
      swap <= word_done;
      epoch_collision <= epoch_seen && epoch_valid[fill_half];
      if (smp_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (epoch_seen && !epoch_valid[fill_half]) begin
        epoch_valid[fill_half] <= 1'b1;
      end
      if (word_done) begin
        fill_half <= !fill_half;
        epoch_valid[!fill_half] <= 1'b0;
      end
    end
  end

  // the index is qualified by its valid bit
  always_ff @(posedge clk) begin
    if (epoch_seen && !epoch_valid[fill_half]) begin
      if (fill_half) begin
        epoch_index[15:8] <= write_pointer;
      end else begin
        epoch_index[7:0] <= write_pointer;
      end
    end
  end

  // the reserved band reads the L1 word
  assign bank_band = (read_band == 2'd3) ? 2'd0 : read_band;

  // banks, band b of half h at index 2*b + h
  for (genvar b = 0; b < 3; b++) begin : g_band
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       bank_write;
      logic       bank_read;
      logic [7:0] bank_addr;

      assign bank_write = smp_valid && (fill_half == h[0]);
      assign bank_read = read_enable && (read_half == h[0]) && (bank_band == b[1:0]);
      assign bank_addr = bank_write ? write_pointer : read_addr;

      sram_256x32 u_bank (
        .clk   (clk),
        .ce    (bank_write | bank_read),
        .we    (bank_write),
        .addr  (bank_addr),
        .wdata (smp_data[32*b +: 32]),
        .rdata (bank_rdata[2*b + h])
      );
    end
  end

  // read select follows the macro latency
  always_ff @(posedge clk) begin
    read_band_q[0] <= bank_band;
    read_band_q[1] <= read_band_q[0];
    read_half_q[0] <= read_half;
    read_half_q[1] <= read_half_q[0];
  end

  always_comb begin
    case ({read_band_q[1], read_half_q[1]})
      3'b001: read_data = bank_rdata[1];
      3'b010: read_data = bank_rdata[2];
      3'b011: read_data = bank_rdata[3];
      3'b100: read_data = bank_rdata[4];
      3'b101: read_data = bank_rdata[5];
      default: read_data = bank_rdata[0];
    endcase
  end

endmodule
