`timescale 1ns/1ps

module meas_tb;

  localparam int MAX_VECTORS = 4096;
  localparam int TIMEOUT = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dump_valid = 1'b0;
  logic         dump_ready;
  logic [7:0]   dump_entry = '0;
  logic [239:0] dump_sums = '0;
  logic         reg_valid = 1'b0;
  logic         reg_ready;
  logic [7:0]   reg_entry = '0;
  logic [2:0]   reg_word = '0;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         dump_event;
  logic         loss_event;

  // the other dump fields and settings take fixed values, which the sums do not depend on
  meas dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dump_valid       (dump_valid),
    .dump_ready       (dump_ready),
    .dump_entry       (dump_entry),
    .dump_sums        (dump_sums),
    .dump_code_phase  (16'h1234),
    .dump_gen_count   (21'd500),
    .dump_carr_phase  (16'h8000),
    .dump_carr_cycles (22'd1000),
    .dump_epoch_count (16'd1),
    .dump_first       (1'b0),
    .dump_code_type   (3'd0),
    .dump_band        (2'd0),
    .reg_valid        (reg_valid),
    .reg_ready        (reg_ready),
    .reg_write        (1'b0),
    .reg_entry        (reg_entry),
    .reg_word         (reg_word),
    .reg_wdata        (32'd0),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .lock_upper       (24'h000400),
    .lock_lower       (24'hfffc00),
    .lock_target      (4'd4),
    .smooth_limit     (4'd8),
    .slip_limit       (16'h03e8),
    .context_short    (14'd0),
    .context_cm       (18'd0),
    .context_cl       (24'd0),
    .context_restart  (1'b0),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_accept       (1'b1),
    .dump_event       (dump_event),
    .loss_event       (loss_event)
  );

  always #0.5 clk = ~clk;

  logic [367:0] vectors [MAX_VECTORS + 1];
  int total = 0;
  int errors = 0;
  int exponent_seen [16];

  task automatic fail(input string message);
    errors++;
    $display("MISS at %0t ps: %s", $time, message);
  endtask

  // a request is driven after a falling edge and taken at the rising edge where ready is high
  task automatic wait_taken(ref logic ready, input string what);
    int cycles;

    cycles = 0;
    forever begin
      #0.25;
      if (ready) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        fail({what, " never taken"});
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic send_dump(input logic [7:0] entry, input logic [239:0] sums);
    @(negedge clk);
    dump_valid = 1'b1;
    dump_entry = entry;
    dump_sums = sums;
    wait_taken(dump_ready, "dump");
    dump_valid = 1'b0;
    dump_sums = '0;
  endtask

  // entry and word stay on the port until done, as the register bridge holds them
  task automatic read_word(input logic [7:0] entry, input logic [2:0] word, output logic [31:0] data);
    int cycles;

    @(negedge clk);
    reg_valid = 1'b1;
    reg_entry = entry;
    reg_word = word;
    wait_taken(reg_ready, "read");
    reg_valid = 1'b0;
    cycles = 0;
    while (!reg_done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (!reg_done) begin
      fail("read never done");
    end
    data = reg_rdata;
  endtask

  function automatic string show(input logic [123:0] value);
    string text;

    text = $sformatf("E %0d m", value[3:0]);
    for (int a = 0; a < 10; a++) begin
      text = {text, $sformatf(" %0d", $signed(value[12*a+4 +: 12]))};
    end
    return text;
  endfunction

  initial begin
    string path;
    logic [31:0]  words [3:7];
    logic [123:0] expected;
    logic [123:0] read_back;
    logic [239:0] sums;
    logic [7:0]   entry;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/block_float/vectors.hex";
    end
    for (int i = 0; i <= MAX_VECTORS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    total = vectors[0][31:0];
    if (total == 0 || total > MAX_VECTORS) begin
      fail({"no vectors in ", path});
    end

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int i = 1; i <= total; i++) begin
      entry = 8'((i * 37) % 256);
      sums = vectors[i][239:0];
      expected = vectors[i][363:240];
      send_dump(entry, sums);
      for (int w = 3; w <= 7; w++) begin
        read_word(entry, 3'(w), words[w]);
      end
      read_back = {words[7][30:0], words[6], words[5], words[4][31:24], words[3][31:11]};
      exponent_seen[read_back[3:0]]++;
      if (read_back !== expected) begin
        fail($sformatf("vector %0d, entry %0d, sums %060h: read %s, model %s", i, entry, sums,
                       show(read_back), show(expected)));
      end
    end

    for (int e = 0; e < 16; e++) begin
      if (exponent_seen[e] != 0) begin
        $display("exponent %0d: %0d vectors", e, exponent_seen[e]);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS (%0d vectors)", total);
    end else begin
      $display("BENCH FAIL (%0d misses in %0d vectors)", errors, total);
      $error("%0d misses", errors);
    end
    $finish;
  end

endmodule
