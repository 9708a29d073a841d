module adc_pack (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [1:0]  l1_i,
  input  logic [1:0]  l1_q,
  input  logic [1:0]  l2_i,
  input  logic [1:0]  l2_q,
  input  logic [1:0]  l5_i,
  input  logic [1:0]  l5_q,
  output logic [95:0] word,
  output logic        toggle
);

  logic [2:0]  sample_count;
  logic [27:0] l1_shift;
  logic [27:0] l2_shift;
  logic [27:0] l5_shift;

  // sample shift, newest sample on top
  always_ff @(posedge clk_adc) begin
    l1_shift <= {l1_i, l1_q, l1_shift[27:4]};
    l2_shift <= {l2_i, l2_q, l2_shift[27:4]};
    l5_shift <= {l5_i, l5_q, l5_shift[27:4]};
  end

  // sample count and toggle
  always_ff @(posedge clk_adc) begin
    if (!rst_adc_n) begin
      sample_count <= 3'd0;
      toggle <= 1'b0;
    end else begin
      sample_count <= sample_count + 3'd1;
      if (sample_count == 3'd7) begin
        toggle <= !toggle;
      end
    end
  end

  // held word
  always_ff @(posedge clk_adc) begin
    if (rst_adc_n && sample_count == 3'd7) begin
      word[31:0] <= {l1_i, l1_q, l1_shift};
      word[63:32] <= {l2_i, l2_q, l2_shift};
      word[95:64] <= {l5_i, l5_q, l5_shift};
    end
  end

endmodule
