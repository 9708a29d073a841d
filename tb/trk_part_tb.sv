`timescale 1ns/1ps

module trk_part_tb;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_STEPS = 2048;
  localparam int MAX_DUMPS = 2048;
  localparam int ANSWER_TIMEOUT = 2000;
  localparam int DRAIN_CYCLES = 64 * 264 + 2000;

  // step opcodes, as in tests/gen/bench_case.py
  localparam logic [7:0] PART_WRITE = 8'h10;
  localparam logic [7:0] PART_READ = 8'h11;
  localparam logic [7:0] PART_READY = 8'h12;

  // how much of an expected dump is compared, as in model/cycles.py
  localparam logic [1:0] LEVEL_EXACT = 2'd0;
  localparam logic [1:0] LEVEL_COUNT_OPEN = 2'd1;
  localparam logic [1:0] LEVEL_CONTENTS_OPEN = 2'd2;
  localparam logic [1:0] LEVEL_OPTIONAL = 2'd3;
  localparam logic [239:0] COUNT_FIELD = 240'hffff << 107;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [95:0]  smp_data = '0;
  logic         smp_epoch = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         dump_valid;
  logic         dump_last;
  logic [5:0]   dump_chan;
  logic [239:0] dump_data;
  logic         dump_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  trk_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_epoch  (smp_epoch),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .dump_valid (dump_valid),
    .dump_last  (dump_last),
    .dump_chan  (dump_chan),
    .dump_data  (dump_data),
    .dump_ready (dump_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case data
  string test_names [$];
  string test_name;
  string case_root;
  string case_dir;
  logic [143:0] words [MAX_WORDS + 1];
  logic [143:0] steps [MAX_STEPS + 1];
  logic [527:0] expected [MAX_DUMPS + 1];

  int word_total = 0;
  int step_total = 0;
  int dump_total = 0;
  int required_total = 0;
  longint watchdog_ns = 0;
  int clk_ps = 943;
  int errors = 0;
  int case_errors = 0;
  bit loaded = 1'b0;
  bit clock_on = 1'b0;
  realtime origin = -1.0;

  task automatic fail(input string message);
    errors++;
    $display("MISS at %0t ps: %s", $time, message);
  endtask

  // load
  task automatic load_case(output bit ok);
    ok = 1'b0;
    case_dir = {case_root, "/", test_name};
    for (int i = 0; i <= MAX_WORDS; i++) begin
      words[i] = '0;
    end
    for (int i = 0; i <= MAX_STEPS; i++) begin
      steps[i] = '0;
    end
    for (int i = 0; i <= MAX_DUMPS; i++) begin
      expected[i] = '0;
    end
    $readmemh({case_dir, "/part_words.hex"}, words);
    $readmemh({case_dir, "/part_script.hex"}, steps);
    $readmemh({case_dir, "/part_dumps.hex"}, expected);
    word_total = words[0][31:0];
    step_total = steps[0][31:0];
    watchdog_ns = steps[0][127:64];
    dump_total = expected[0][31:0];
    required_total = 0;
    for (int i = 1; i <= dump_total && i <= MAX_DUMPS; i++) begin
      required_total += expected[i][487:486] != LEVEL_OPTIONAL;
    end

    if (word_total == 0 || step_total == 0 || watchdog_ns == 0) begin
      fail({"partition case files missing or unreadable under ", case_dir});
      return;
    end
    if (word_total > MAX_WORDS || step_total > MAX_STEPS || dump_total > MAX_DUMPS) begin
      fail("case larger than the bench tables");
      return;
    end
    $display("test %s: %0d words, %0d accesses, %0d expected dumps (%0d optional), clk %0d ps", test_name,
             word_total, step_total, dump_total, dump_total - required_total, clk_ps);
    ok = 1'b1;
  endtask

  // the clock stops low at the end of its period, so that every case starts it at the same phase
  initial begin
    forever begin
      wait (clock_on);
      while (clock_on) begin
        #((clk_ps - clk_ps / 2) / 1000.0) clk = 1'b1;
        #((clk_ps / 2) / 1000.0) clk = 1'b0;
      end
    end
  end

  // waits for a case time, then for the falling clk edge after it
  task automatic wait_until(input longint time_ps);
    realtime target;

    target = origin + time_ps / 1000.0;
    if ($realtime < target) begin
      #(target - $realtime);
    end
    @(negedge clk);
  endtask

  // configuration bus, one request at a time
  bit cfg_open = 1'b0;
  int answers = 0;
  logic [31:0] answer_data = '0;

  task automatic cfg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    int seen;

    @(negedge clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_valid = 1'b1;
    seen = answers;
    cfg_open = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!cfg_ready && cycles < ANSWER_TIMEOUT);
    if (!cfg_ready) begin
      fail($sformatf("cfg_ready never rose for address %h", addr));
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom_range(1));
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;

    cycles = 0;
    while (answers == seen && cycles < ANSWER_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (answers == seen) begin
      fail($sformatf("no cfg_rvalid within %0d cycles for address %h", ANSWER_TIMEOUT, addr));
    end
    rdata = answer_data;
    cfg_open = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && cfg_rvalid) begin
      if (!cfg_open) begin
        fail("cfg_rvalid with no request open");
      end
      answers++;
      answer_data = cfg_rdata;
    end
  end

  // sample words
  int words_sent = 0;

  task automatic play_words();
    longint take_ps;

    wait (origin >= 0.0);
    for (int i = 1; i <= word_total; i++) begin
      take_ps = words[i][143:104];
      wait_until(take_ps);
      smp_valid = 1'b1;
      smp_data = words[i][95:0];
      smp_epoch = words[i][96];
      @(negedge clk);
      smp_valid = 1'b0;
      smp_data = {3{$urandom}};
      smp_epoch = 1'($urandom_range(1));
      words_sent++;
    end
  endtask

  // dump bus
  logic [15:0]  ready_lfsr = 16'h5eed;
  logic [1:0]   ready_mode = 2'd0;
  logic         dump_seen_valid = 1'b0;
  logic         dump_seen_ready = 1'b0;
  logic         dump_seen_last = 1'b0;
  logic [5:0]   dump_seen_chan = '0;
  logic [239:0] dump_seen_data = '0;
  logic [239:0] beat0 = '0;
  logic [5:0]   beat0_chan = '0;
  bit           have_beat0 = 1'b0;
  int           dumps_received = 0;
  int           required_received = 0;
  int           next_dump = 1;

  always @(negedge clk) begin
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    dump_ready = ready_mode == 2'd0 ? ready_lfsr[1:0] != 2'b00 : ready_mode == 2'd2;
  end

  // an optional dump may be absent, so it is passed over when the dump that arrives is of another
  // channel or comes after its time limit.
  task automatic take_dump(input logic [239:0] beat1);
    logic [527:0] want;
    logic [239:0] compared;
    realtime      now_ps;

    dumps_received++;
    now_ps = ($realtime - origin) * 1000.0;
    while (next_dump <= dump_total && expected[next_dump][487:486] == LEVEL_OPTIONAL
           && (expected[next_dump][485:480] != beat0_chan || now_ps > expected[next_dump][527:488])) begin
      next_dump++;
    end
    if (next_dump > dump_total) begin
      fail($sformatf("dump %0d of channel %0d beyond the %0d expected", dumps_received, beat0_chan, dump_total));
      return;
    end
    want = expected[next_dump];
    next_dump++;
    if (want[487:486] != LEVEL_OPTIONAL) begin
      required_received++;
    end

    compared = want[487:486] == LEVEL_COUNT_OPEN ? ~COUNT_FIELD : '1;
    if (beat0_chan != want[485:480]) begin
      fail($sformatf("dump %0d from channel %0d, expected channel %0d", dumps_received, beat0_chan,
                     want[485:480]));
    end else if (want[487:486] == LEVEL_CONTENTS_OPEN || want[487:486] == LEVEL_OPTIONAL) begin
      return;
    end else if (beat0 != want[239:0]) begin
      fail($sformatf("dump %0d of channel %0d: sums %h, expected %h", dumps_received, beat0_chan, beat0,
                     want[239:0]));
    end else if ((beat1 & compared) != (want[479:240] & compared)) begin
      fail($sformatf("dump %0d of channel %0d: snapshot %h, expected %h", dumps_received, beat0_chan, beat1,
                     want[479:240]));
    end
  endtask

  // the partition registers its reset pin once more, so allow two edges
  int reset_age = 0;

  always @(posedge clk) begin
    reset_age = rst_n ? 0 : reset_age + 1;
    if (loaded && reset_age > 2 && (cfg_ready || cfg_rvalid || dump_valid)) begin
      fail("cfg_ready, cfg_rvalid or dump_valid high while rst_n is asserted");
    end

    if (rst_n) begin
      if (dump_seen_valid && !dump_seen_ready) begin
        if (!dump_valid) begin
          fail("dump_valid fell before the beat was taken");
        end else if (dump_last != dump_seen_last || dump_chan != dump_seen_chan || dump_data != dump_seen_data) begin
          fail("dump beat changed while dump_ready was low");
        end
      end

      if (dump_valid && dump_ready) begin
        if (!dump_last) begin
          if (have_beat0) begin
            fail($sformatf("beat 0 of channel %0d followed beat 0 of channel %0d", dump_chan, beat0_chan));
          end
          beat0 = dump_data;
          beat0_chan = dump_chan;
          have_beat0 = 1'b1;
        end else begin
          if (!have_beat0) begin
            fail($sformatf("beat 1 of channel %0d without its beat 0", dump_chan));
          end else if (dump_chan != beat0_chan) begin
            fail($sformatf("beat 1 of channel %0d after beat 0 of channel %0d", dump_chan, beat0_chan));
          end
          take_dump(dump_data);
          have_beat0 = 1'b0;
        end
      end
    end

    dump_seen_valid = dump_valid && rst_n;
    dump_seen_ready = dump_ready;
    dump_seen_last = dump_last;
    dump_seen_chan = dump_chan;
    dump_seen_data = dump_data;
  end

  // power-up state
  // rst_n is asserted with the clock running, as at time 0, and the clock is then stopped
  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_epoch = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (16) @(negedge clk);
    loaded = 1'b0;
    clock_on = 1'b0;
    @(negedge clk);
    #1;

    origin = -1.0;
    words_sent = 0;
    cfg_open = 1'b0;
    answers = 0;
    answer_data = '0;
    ready_lfsr = 16'h5eed;
    ready_mode = 2'd0;
    dump_ready = 1'b0;
    dump_seen_valid = 1'b0;
    dump_seen_ready = 1'b0;
    dump_seen_last = 1'b0;
    dump_seen_chan = '0;
    dump_seen_data = '0;
    beat0 = '0;
    beat0_chan = '0;
    have_beat0 = 1'b0;
    dumps_received = 0;
    required_received = 0;
    next_dump = 1;
    reset_age = 0;
  endtask

  // one case
  task automatic play_case();
    logic [7:0]  op;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [11:0] addr;
    int          cycles;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int i = 1; i <= step_total; i++) begin
      op = steps[i][135:128];
      addr = steps[i][75:64];
      data = steps[i][63:32];
      mask = steps[i][31:0];
      if (steps[i][136]) begin
        if (origin < 0.0) begin
          origin = $realtime + 1000.0;
        end
        wait_until(steps[i][127:80]);
      end
      if (op == PART_WRITE) begin
        cfg_access(1'b1, addr, data, value);
        if (value != 32'd0) begin
          fail($sformatf("write of %h answered with %h", addr, value));
        end
      end else if (op == PART_READ) begin
        cfg_access(1'b0, addr, 32'd0, value);
        if ((value & mask) != (data & mask)) begin
          fail($sformatf("read of %h gave %h, expected %h under mask %h", addr, value, data, mask));
        end
      end else if (op == PART_READY) begin
        ready_mode = data[1:0];
        if (ready_mode != 2'd0) begin
          dump_ready = ready_mode == 2'd2;
        end
      end else begin
        fail($sformatf("unknown step opcode %h", op));
      end
    end

    if (origin < 0.0) begin
      origin = $realtime + 1000.0;
    end
    wait (words_sent == word_total);
    cycles = 0;
    while (required_received < required_total && cycles < DRAIN_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    repeat (600) @(negedge clk);

    $display("dumps: %0d received, %0d of %0d expected that must come", dumps_received, required_received,
             required_total);
    if (required_received < required_total) begin
      fail($sformatf("only %0d of %0d dumps that must come left the partition", required_received,
                     required_total));
    end
  endtask

  // one case, with its own watchdog
  task automatic run_case();
    clock_on = 1'b1;
    loaded = 1'b1;
    fork
      play_words();
    join_none

    fork
      play_case();
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: case still going after %0d ns", watchdog_ns));
      end
    join_any
    disable fork;
  endtask

  // main
  // +test takes a comma-separated list, and every case starts from power-up
  initial begin
    string list;
    real period_ns;
    bit ok;
    int first;

    if (!$value$plusargs("test=%s", list)) begin
      list = "epochs";
    end
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end

    foreach (test_names[index]) begin
      if (index > 0) begin
        restart();
      end
      test_name = test_names[index];
      case_errors = errors;
      load_case(ok);
      if (ok) begin
        run_case();
      end
      if (test_names.size() > 1) begin
        if (errors == case_errors) begin
          $display("case %s PASS", test_name);
        end else begin
          $display("case %s FAIL (%0d misses)", test_name, errors - case_errors);
        end
      end
    end

    // a miss does not stop the run, so the result of every case is printed first
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d misses)", errors);
      $error("%0d misses", errors);
    end
    $finish;
  end

endmodule
