module cfg_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic        control_write,
  output logic [5:0]  control_chan,
  output logic        control_enable,
  input  logic [2:0]  control_status,

  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_chan,
  output logic [2:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,

  input  logic        running,
  input  logic        overrun,
  input  logic        epoch_collision,
  input  logic        dump_overflow,
  input  logic        pass_done
);

  import trk_pkg::*;

  logic        request_clk;
  logic        taken;
  logic        busy;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [5:0]  request_reg;
  logic [2:0]  sticky;
  logic [31:0] pass_count;
  logic        answer;
  logic [31:0] answer_data;

  // request capture at the port
  clk_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid && cfg_ready),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  assign request_reg = request_addr[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      busy <= 1'b0;
      cfg_ready <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      taken <= cfg_valid && cfg_ready;
      if (taken) begin
        busy <= 1'b1;
        access_valid <= (request_reg[5:3] == 3'd0);
      end
      if (access_done) begin
        access_valid <= 1'b0;
      end
      if (cfg_rvalid) begin
        busy <= 1'b0;
      end
      cfg_ready <= !busy && !taken && !(cfg_valid && cfg_ready);
    end
  end

  assign access_write = request_write;
  assign access_chan = request_addr[11:6];
  assign access_word = request_reg[2:0];
  assign access_wdata = request_wdata;

  // channel control
  assign control_write = taken && request_write && (request_reg == 6'd8);
  assign control_chan = request_addr[11:6];
  assign control_enable = request_wdata[0];

  // status and pass count
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 3'b000;
      pass_count <= 32'd0;
    end else begin
      if (taken && request_write && (request_reg == 6'd16)) begin
        sticky <= sticky & ~request_wdata[3:1];
      end
      if (overrun) begin
        sticky[0] <= 1'b1;
      end
      if (epoch_collision) begin
        sticky[1] <= 1'b1;
      end
      if (dump_overflow) begin
        sticky[2] <= 1'b1;
      end
      if (pass_done) begin
        pass_count <= pass_count + 32'd1;
      end
    end
  end

  // answers
  always_comb begin
    answer = taken && (request_reg[5:3] != 3'd0);
    answer_data = 32'd0;
    if (!request_write) begin
      case (request_reg)
        6'd8: answer_data = {29'd0, control_status};
        6'd16: answer_data = {28'd0, sticky, running};
        6'd17: answer_data = pass_count;
        6'd18: answer_data = {16'd0, 8'(CHANNELS), 4'd0, 4'(LANES)};
        default: answer_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= answer || access_done;
    end
    if (answer) begin
      cfg_rdata <= answer_data;
    end else if (access_done) begin
      cfg_rdata <= access_rdata;
    end
  end

endmodule
