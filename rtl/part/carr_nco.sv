module carr_nco (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load,
  input  logic        prime,
  input  logic        step,

  input  logic [31:0] load_phase,
  input  logic [31:0] load_rate,
  input  logic [21:0] load_cycles,

  output logic [31:0] carr_phase,
  output logic [31:0] carr_rate,
  output logic [21:0] carr_cycles,
  output logic [31:0] rate_times3,
  output logic [31:0] rate_times5,
  output logic [31:0] rate_times7
);

  logic        live_clk;
  logic        config_clk;
  logic [32:0] sum;
  logic [21:0] cycles_next;

  clk_gate u_live_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gclk        (live_clk)
  );

  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    carr_rate <= load_rate;
  end

  // lane offsets that are not plain shifts of the rate, set by the priming step
  logic offset_clk;

  clk_gate u_offset_gate (
    .clk         (clk),
    .enable      (prime),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    rate_times3 <= carr_rate + {carr_rate[30:0], 1'b0};
    rate_times5 <= carr_rate + {carr_rate[29:0], 2'b00};
    rate_times7 <= {carr_rate[28:0], 3'b000} - carr_rate;
  end

  // eight samples a step, the signed carry counts whole cycles
  assign sum = {1'b0, carr_phase} + {1'b0, carr_rate[28:0], 3'b000};

  always_comb begin
    if (!carr_rate[31] && sum[32]) begin
      cycles_next = carr_cycles + 22'd1;
    end else if (carr_rate[31] && !sum[32]) begin
      cycles_next = carr_cycles - 22'd1;
    end else begin
      cycles_next = carr_cycles;
    end
  end

  always_ff @(posedge live_clk) begin
    if (load) begin
      carr_phase <= load_phase;
      carr_cycles <= load_cycles;
    end else begin
      carr_phase <= sum[31:0];
      carr_cycles <= cycles_next;
    end
  end

endmodule
