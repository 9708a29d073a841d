`timescale 1ns/1ps

module trk_tb;

  localparam int MAX_WORDS = 32768;
  localparam int MAX_SCRIPT = 4096;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_GROUPS = 64;
  localparam int MAX_MARKERS = 256;
  localparam int REG_TIMEOUT = 20000;

  // sequencer opcodes, as in tests/gen/bench_case.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_AT = 8'h01;
  localparam logic [7:0] OP_DELAY = 8'h02;
  localparam logic [7:0] OP_NOTE = 8'h03;
  localparam logic [7:0] OP_DEADLINE = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_WRITE_START = 8'h13;
  localparam logic [7:0] OP_READ_ALT = 8'h14;
  localparam logic [7:0] OP_ALT_VALUE = 8'h15;
  localparam logic [7:0] OP_FINISH = 8'h16;
  localparam logic [7:0] OP_READ_HOLD = 8'h17;
  localparam logic [7:0] OP_RELEASE = 8'h18;
  localparam logic [7:0] OP_RESET_CORE = 8'h30;
  localparam logic [7:0] OP_RESET_ADC = 8'h31;
  localparam logic [7:0] OP_RESET_REG = 8'h32;
  localparam logic [7:0] OP_ADC_HOLD = 8'h33;
  localparam logic [7:0] OP_ADC_RELEASE = 8'h34;
  localparam logic [7:0] OP_RESET_CORE_CLK = 8'h35;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h50;
  localparam logic [7:0] OP_CHECK_RECORDS = 8'h51;
  localparam logic [7:0] OP_FIGURE_START = 8'h60;
  localparam logic [7:0] OP_FIGURE_STOP = 8'h61;

  // read flag, as in tests/gen/bench_case.py
  localparam logic [7:0] FLAG_TOGGLE = 8'h02;

  localparam int EVENT_EPOCH = 1;
  localparam int EVENT_READY = 2;

  // ports
  logic         clk_adc = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic [1:0]   adc_l1_i = '0;
  logic [1:0]   adc_l1_q = '0;
  logic [1:0]   adc_l2_i = '0;
  logic [1:0]   adc_l2_q = '0;
  logic [1:0]   adc_l5_i = '0;
  logic [1:0]   adc_l5_q = '0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         obs_valid;
  logic [127:0] obs_data;
  logic         obs_ready = 1'b0;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         epoch_strobe = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  trk_top dut (
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_l1_i     (adc_l1_i),
    .adc_l1_q     (adc_l1_q),
    .adc_l2_i     (adc_l2_i),
    .adc_l2_q     (adc_l2_q),
    .adc_l5_i     (adc_l5_i),
    .adc_l5_q     (adc_l5_q),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .obs_valid    (obs_valid),
    .obs_data     (obs_data),
    .obs_ready    (obs_ready),
    .clk          (clk),
    .rst_n        (rst_n),
    .epoch_strobe (epoch_strobe),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case data
  string test_names [$];
  string test_name;
  string case_root;
  string case_dir;
  logic [127:0] setup [16];
  logic [95:0]  adc_words [MAX_WORDS];
  logic [127:0] script [MAX_SCRIPT];
  logic [63:0]  events [MAX_EVENTS + 1];
  logic [151:0] expected [MAX_RECORDS + 1];

  int word_total = 0;
  int script_total = 0;
  int event_total = 0;
  int expected_total = 0;
  logic [127:0] key_mask = '0;
  longint watchdog_ns = 0;
  int errors = 0;
  int case_errors = 0;
  int step = -1;
  bit loaded = 1'b0;
  bit clocks_on = 1'b0;
  int ready_mode = 0;
  bit expected_seen [MAX_RECORDS + 1];
  int group_choice [MAX_GROUPS];

  // clock periods in ps
  int clk_ps = 943;
  int adc_ps = 12219;
  int reg_ps = 10000;

  task automatic fail(input string message);
    errors++;
    $display("MISS at %0t ps, script line %0d: %s", $time, step, message);
  endtask

  // load
  task automatic load_case(output bit ok);
    ok = 1'b0;
    case_dir = {case_root, "/", test_name};
    for (int i = 0; i < 16; i++) begin
      setup[i] = '0;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      adc_words[i] = '0;
    end
    for (int i = 0; i < MAX_SCRIPT; i++) begin
      script[i] = '0;
    end
    for (int i = 0; i <= MAX_EVENTS; i++) begin
      events[i] = '0;
    end
    for (int i = 0; i <= MAX_RECORDS; i++) begin
      expected[i] = '0;
    end
    $readmemh({case_dir, "/setup.hex"}, setup);
    $readmemh({case_dir, "/adc.hex"}, adc_words);
    $readmemh({case_dir, "/script.hex"}, script);
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/records.hex"}, expected);

    adc_ps = setup[0][31:0] != 0 ? setup[0][31:0] : 12219;
    reg_ps = setup[1][31:0] != 0 ? setup[1][31:0] : 10000;
    watchdog_ns = setup[2][63:0];
    word_total = setup[3][31:0];
    script_total = setup[4][31:0];
    key_mask = setup[5];
    event_total = setup[6][31:0];
    ready_mode = setup[7][31:0];
    expected_total = expected[0][31:0];

    if (setup[15] != 128'h7472_6b5f_6361_7365 || word_total == 0 || script_total == 0 || watchdog_ns == 0) begin
      fail({"case files missing or unreadable under ", case_dir});
      return;
    end
    if (word_total > MAX_WORDS || script_total > MAX_SCRIPT || event_total > MAX_EVENTS
        || expected_total > MAX_RECORDS) begin
      fail("case larger than the bench tables");
      return;
    end

    for (int i = 0; i <= MAX_RECORDS; i++) begin
      expected_seen[i] = 1'b0;
    end
    for (int i = 0; i < MAX_GROUPS; i++) begin
      group_choice[i] = 0;
    end

    $display("test %s: %0d stream words, %0d script lines, %0d events, %0d expected records",
             test_name, word_total, script_total, event_total, expected_total);
    $display("periods: clk %0d ps, clk_adc %0d ps, clk_reg %0d ps", clk_ps, adc_ps, reg_ps);
    ok = 1'b1;
  endtask

  // clocks
  // a clock stops low at the end of its period, so that every case starts them in phase
  initial begin
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        #((clk_ps - clk_ps / 2) / 1000.0) clk = 1'b1;
        #((clk_ps / 2) / 1000.0) clk = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        #((adc_ps - adc_ps / 2) / 1000.0) clk_adc = 1'b1;
        #((adc_ps / 2) / 1000.0) clk_adc = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        #((reg_ps - reg_ps / 2) / 1000.0) clk_reg = 1'b1;
        #((reg_ps / 2) / 1000.0) clk_reg = 1'b0;
      end
    end
  end

  // falling edge times, so that a step started on a falling edge acts on it
  realtime clk_fall_time = -1.0;
  realtime adc_fall_time = -1.0;
  realtime reg_fall_time = -1.0;

  always @(negedge clk) clk_fall_time = $realtime;
  always @(negedge clk_adc) adc_fall_time = $realtime;
  always @(negedge clk_reg) reg_fall_time = $realtime;

  task automatic clk_fall();
    // let the edge-time process of this time step run first, to avoid a race with it
    #0;
    if ($realtime != clk_fall_time) begin
      @(negedge clk);
    end
  endtask

  task automatic adc_fall();
    // let the edge-time process of this time step run first, to avoid a race with it
    #0;
    if ($realtime != adc_fall_time) begin
      @(negedge clk_adc);
    end
  endtask

  task automatic reg_fall();
    // let the edge-time process of this time step run first, to avoid a race with it
    #0;
    if ($realtime != reg_fall_time) begin
      @(negedge clk_reg);
    end
  endtask

  // sample stream
  // edge_count counts rising clk_adc edges. stream sample k is driven from the falling edge before
  // rising edge base + k, where base is the first edge with rst_adc_n high after the first release.
  int edge_count = 0;
  int base = -1;
  bit stream_ended = 1'b0;

  function automatic int stream_index();
    return edge_count - base;
  endfunction

  task automatic drive_sample();
    logic [95:0] word;
    int index;
    int lane;

    index = stream_index();
    if (base < 0) begin
      word = '0;
    end else if (index / 8 >= word_total) begin
      stream_ended = 1'b1;
      word = '0;
    end else begin
      word = adc_words[index / 8];
    end
    lane = index % 8;
    {adc_l1_i, adc_l1_q} = word[4 * lane +: 4];
    {adc_l2_i, adc_l2_q} = word[32 + 4 * lane +: 4];
    {adc_l5_i, adc_l5_q} = word[64 + 4 * lane +: 4];
  endtask

  initial begin
    forever begin
      @(posedge clk_adc);
      edge_count++;
      @(negedge clk_adc);
      drive_sample();
    end
  end

  // epoch strobe and obs_ready schedule
  logic [15:0] ready_lfsr = 16'hace1;

  task automatic epoch_pulse(input int width);
    clk_fall();
    epoch_strobe = 1'b1;
    repeat (width) @(negedge clk);
    epoch_strobe = 1'b0;
  endtask

  task automatic play_events();
    int kind;
    int argument;
    int at;

    wait (base >= 0);
    for (int i = 1; i <= event_total; i++) begin
      kind = events[i][63:56];
      argument = events[i][55:32];
      at = events[i][31:0];
      while (stream_index() < at) begin
        @(negedge clk_adc);
      end
      case (kind)
        EVENT_EPOCH: begin
          fork
            epoch_pulse(argument);
          join_none
        end
        EVENT_READY: begin
          ready_mode = argument;
        end
        default: begin
          fail($sformatf("unknown event kind %0d", kind));
        end
      endcase
    end
  endtask

  always @(negedge clk) begin
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: obs_ready = 1'b1;
      1: obs_ready = 1'b0;
      2: obs_ready = ready_lfsr[0];
      default: obs_ready = ready_lfsr[1:0] == 2'b00;
    endcase
  end

  // register port
  bit reg_busy = 1'b0;
  realtime ack_time = 0.0;

  task automatic reg_idle_bus();
    reg_write = 1'($urandom_range(1));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_raise(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    reg_fall();
    reg_busy = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait_ack(output logic [31:0] rdata);
    int cycles;

    cycles = 0;
    while (!reg_ack && cycles < REG_TIMEOUT) begin
      @(negedge clk_reg);
      cycles++;
    end
    ack_time = $realtime;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d clk_reg cycles (address %h)", REG_TIMEOUT, reg_addr));
    end
    rdata = reg_rdata;
  endtask

  task automatic reg_release();
    int cycles;

    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_idle_bus();

    // the request stays low over one clk_reg edge at least, also when a reset has dropped reg_ack
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack && cycles < REG_TIMEOUT);
    if (reg_ack) begin
      fail("reg_ack still high after the request fell");
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_finish(output logic [31:0] rdata);
    reg_wait_ack(rdata);
    reg_release();
  endtask

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_raise(write, addr, wdata);
    reg_finish(rdata);
  endtask

  // register port checks
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  int reg_reset_age = 0;
  int core_reset_age_reg = 0;
  int core_fall_edges = -1;
  realtime core_fall_time = 0.0;
  bit ack_fell_held = 1'b0;

  // a core reset can be shorter than a clk_reg period, so its bound counts edges from the fall
  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_fall_time = $realtime;
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      reg_reset_age = 0;
    end else begin
      reg_reset_age++;
    end
    if (rst_n) begin
      core_reset_age_reg = 0;
    end else begin
      core_reset_age_reg++;
    end
    if (core_fall_edges >= 0) begin
      core_fall_edges++;
    end

    if (loaded && reg_reset_age == 0) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack && !reg_ack_seen && ack_fell_held) begin
        fail("reg_ack rose again for a request whose acknowledge had fallen");
      end
      if (reg_ack_seen && reg_ack && reg_req_seen && reg_rdata != reg_rdata_seen) begin
        fail($sformatf("reg_rdata changed while reg_ack was high (%h to %h)", reg_rdata_seen, reg_rdata));
      end
      if (reg_ack_seen && !reg_ack && reg_req_seen && core_reset_age_reg == 0 && core_fall_edges < 0) begin
        fail("reg_ack fell while the request was still high");
      end
      if (reg_ack_seen && !reg_ack && reg_req_seen && reg_req) begin
        ack_fell_held = 1'b1;
      end
    end
    if (!reg_req || reg_reset_age != 0) begin
      ack_fell_held = 1'b0;
    end

    // the synchronizers take two edges, the acknowledge flop one more
    if (reg_ack && reg_reset_age > 3) begin
      fail("reg_ack high while rst_reg_n is asserted");
    end
    if (reg_ack && (core_fall_edges == 5 || core_reset_age_reg >= 5)) begin
      fail($sformatf("reg_ack high at clk_reg edge %0d after rst_n fell at %.0f ps", core_fall_edges,
                     core_fall_time * 1000.0));
    end
    if (core_fall_edges >= 5) begin
      core_fall_edges = -1;
    end

    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // observation port
  int received_total = 0;
  int last_order = 0;
  bit obs_held = 1'b0;
  logic [127:0] obs_held_data = '0;
  int core_reset_age = 0;

  function automatic int expected_tag(input int index);
    return expected[index][135:128];
  endfunction

  function automatic int expected_order(input int index);
    return expected[index][151:136];
  endfunction

  // records are matched as they arrive, and judged at the check step
  localparam int MAX_UNEXPECTED = 32;
  logic [127:0] unexpected [MAX_UNEXPECTED];
  int unexpected_total = 0;
  int order_misses = 0;
  string order_note = "";

  task automatic match_record(input logic [127:0] record);
    int found;
    int group;
    int kind;

    found = 0;
    for (int i = 1; i <= expected_total && found == 0; i++) begin
      group = expected_tag(i) >> 2;
      kind = expected_tag(i) & 3;
      if (!expected_seen[i] && expected[i][127:0] == record) begin
        if (kind == 0) begin
          found = i;
        end else if (group_choice[group] == 0 || group_choice[group] == kind) begin
          group_choice[group] = kind;
          found = i;
        end
      end
    end

    if (found == 0) begin
      if (unexpected_total < MAX_UNEXPECTED) begin
        unexpected[unexpected_total] = record;
      end
      unexpected_total++;
      return;
    end

    expected_seen[found] = 1'b1;
    if (expected_order(found) < last_order) begin
      if (order_misses == 0) begin
        order_note = $sformatf("record %h of epoch %0d left after one of epoch %0d at %0t ps", record,
                               expected_order(found), last_order, $time);
      end
      order_misses++;
    end
    last_order = expected_order(found);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      core_reset_age = 0;
    end else begin
      core_reset_age++;
    end

    if (core_reset_age > 8 && obs_valid) begin
      fail("obs_valid high while rst_n is asserted");
    end
    if (obs_held && core_reset_age == 0) begin
      if (!obs_valid) begin
        fail("obs_valid fell before the record was taken");
      end else if (obs_data != obs_held_data) begin
        fail($sformatf("obs_data changed while obs_ready was low (%h to %h)", obs_held_data, obs_data));
      end
    end

    if (obs_valid && obs_ready && core_reset_age == 0 && loaded) begin
      received_total++;
      match_record(obs_data);
    end

    obs_held = obs_valid && !obs_ready && core_reset_age == 0;
    obs_held_data = obs_data;
  end

  task automatic check_records();
    int missing;
    int group;
    int kind;
    int groups;
    int first_order;
    bit group_counted [MAX_GROUPS];
    logic [127:0] record;

    for (int u = 0; u < unexpected_total && u < MAX_UNEXPECTED; u++) begin
      record = unexpected[u];
      $display("  unexpected record %h (partition %0d, channel %0d, epoch count %0d)", record, record[7:6],
               record[5:0], record[23:8]);
      for (int i = 1; i <= expected_total; i++) begin
        if ((expected[i][127:0] & key_mask) == (record & key_mask)) begin
          $display("    expected with the same key: %h (tag %h, %s)", expected[i][127:0], expected_tag(i),
                   expected_seen[i] ? "seen" : "not seen");
        end
      end
    end

    missing = 0;
    for (int i = 0; i < MAX_GROUPS; i++) begin
      group_counted[i] = 1'b0;
    end
    for (int i = 1; i <= expected_total; i++) begin
      group = expected_tag(i) >> 2;
      kind = expected_tag(i) & 3;
      if (!expected_seen[i] && (kind == 0 || group_choice[group] == kind
                                || (group_choice[group] == 0 && kind == 1))) begin
        missing++;
        if (missing <= 20) begin
          $display("  missing record %h (partition %0d, channel %0d, epoch count %0d, tag %h)",
                   expected[i][127:0], expected[i][7:6], expected[i][5:0], expected[i][23:8], expected_tag(i));
        end
      end
    end
    $display("records: %0d received, %0d expected, %0d unexpected, %0d missing", received_total, expected_total,
             unexpected_total, missing);

    // a sweep across the dumps must have landed on both sides of them
    groups = 0;
    first_order = 0;
    for (int i = 1; i <= expected_total; i++) begin
      group = expected_tag(i) >> 2;
      if (group != 0 && !group_counted[group]) begin
        group_counted[group] = 1'b1;
        groups++;
        if (group_choice[group] == 1) begin
          first_order++;
        end
      end
    end
    if (groups != 0) begin
      $display("arrival orders: %0d of %0d channels took the write first", first_order, groups);
      for (int i = 1; i < MAX_GROUPS; i++) begin
        if (group_counted[i]) begin
          $write("%0d", group_choice[i]);
        end
      end
      $display("");
    end

    if (unexpected_total != 0) begin
      fail($sformatf("%0d records left the observation port that the model does not expect", unexpected_total));
    end
    if (missing != 0) begin
      fail($sformatf("%0d expected records never left the observation port", missing));
    end
    if (order_misses != 0) begin
      fail($sformatf("%0d records left out of epoch order, first: %s", order_misses, order_note));
    end
    if (groups != 0 && (first_order == 0 || first_order == groups)) begin
      fail("the write sweep never crossed a dump, so one arrival order went untested");
    end
  endtask

  // block cycle figure
  // writes to a channel while it is active are held until its store, so their acknowledges follow
  // the stores of successive channels with a fixed latency, seen through one clk_reg period of
  // quantization. a turn of exactly P cycles fits every acknowledge only if no turn stalled.
  realtime marker_time [MAX_MARKERS];
  int marker_turn [MAX_MARKERS];
  int marker_total = 0;

  function automatic bit turns_fit(input int cycles);
    longint period;
    longint low;
    longint high;
    longint time_ps;

    period = longint'(cycles) * clk_ps;
    low = -64'sd1 <<< 62;
    high = 64'sd1 <<< 62;
    for (int i = 0; i < marker_total; i++) begin
      time_ps = longint'((marker_time[i] - marker_time[0]) * 1000.0) - period * marker_turn[i];
      if (time_ps - reg_ps > low) begin
        low = time_ps - reg_ps;
      end
      if (time_ps + clk_ps < high) begin
        high = time_ps + clk_ps;
      end
    end
    return low < high;
  endfunction

  task automatic figure_report(input int turns);
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real slope;
    real turn_cycles;
    int fitting;
    int turn_length;

    if (marker_total < 16) begin
      fail($sformatf("only %0d turn markers, too few for the block cycle figure", marker_total));
      return;
    end

    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    for (int i = 0; i < marker_total; i++) begin
      sum_x += marker_turn[i];
      sum_y += marker_time[i] - marker_time[0];
      sum_xx += marker_turn[i] * marker_turn[i];
      sum_xy += marker_turn[i] * (marker_time[i] - marker_time[0]);
    end
    slope = (marker_total * sum_xy - sum_x * sum_y) / (marker_total * sum_xx - sum_x * sum_x);
    turn_cycles = slope * 1000.0 / clk_ps;

    fitting = 0;
    turn_length = 0;
    for (int cycles = 200; cycles <= 600; cycles++) begin
      if (turns_fit(cycles)) begin
        fitting++;
        turn_length = cycles;
      end
    end

    $display("turn markers: %0d, fitted turn %.3f cycles, whole-cycle turns that fit every marker: %0d",
             marker_total, turn_cycles, fitting);
    if (fitting == 1) begin
      $display("FIGURE block_cycles %0d", turns * turn_length);
    end else begin
      $display("turns of unequal length, figure rounded up from the fitted turn");
      $display("FIGURE block_cycles %0d", $rtoi($ceil(turns * turn_cycles)));
    end
  endtask

  // dump toggles of the measurement entries
  // the toggle after power-up is unknown, so the first read of an entry's toggle in a case fixes its
  // offset from the model's, and every later read must keep that offset
  bit toggle_seen [256];
  bit toggle_offset [256];

  task automatic check_toggle(input logic [15:0] addr, input logic value, input logic expected);
    int entry;

    entry = addr[10:3];
    if (!toggle_seen[entry]) begin
      toggle_seen[entry] = 1'b1;
      toggle_offset[entry] = value ^ expected;
    end else if ((value ^ toggle_offset[entry]) != expected) begin
      fail($sformatf("dump toggle of entry %0d reads %0d, the model's changes from the first read give %0d", entry,
                     value, expected ^ toggle_offset[entry]));
    end
  endtask

  // sequencer
  task automatic run_script();
    logic [7:0] op;
    logic [7:0] flags;
    int argument;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] alt_data;
    logic [31:0] alt_mask;
    int group;
    realtime deadline;

    for (step = 0; step < script_total; step++) begin
      op = script[step][127:120];
      flags = script[step][119:112];
      argument = script[step][111:80];
      addr = script[step][79:64];
      data = script[step][63:32];
      mask = script[step][31:0];

      case (op)
        OP_END: begin
          return;
        end

        OP_AT: begin
          if (base < 0) begin
            fail("timed step before the ADC stream started");
          end
          if (flags[0] && stream_index() > argument) begin
            fail($sformatf("sequencer late: at stream sample %0d for a step due at %0d", stream_index(), argument));
          end
          while (stream_index() < argument) begin
            @(negedge clk_adc);
          end
        end

        OP_DEADLINE: begin
          if (stream_index() > argument) begin
            fail($sformatf("sequencer late: accesses due by stream sample %0d ended at %0d", argument,
                           stream_index()));
          end
        end

        OP_DELAY: begin
          #(argument * 1.0);
        end

        OP_NOTE: begin
          $display("%0t ps: step %0d at stream sample %0d, %0d records", $time, argument, stream_index(),
                   received_total);
        end

        OP_WRITE: begin
          reg_access(1'b1, addr, data, value);
          if (flags[0] && marker_total < MAX_MARKERS) begin
            marker_time[marker_total] = ack_time;
            marker_turn[marker_total] = argument;
            marker_total++;
          end
        end

        OP_WRITE_START: begin
          reg_raise(1'b1, addr, data);
        end

        OP_FINISH: begin
          reg_finish(value);
        end

        OP_READ_HOLD: begin
          reg_raise(1'b0, addr, 32'h0);
          reg_wait_ack(value);
          if ((value & mask) != (data & mask)) begin
            fail($sformatf("read of %h gave %h, expected %h under mask %h", addr, value, data, mask));
          end
        end

        OP_RELEASE: begin
          repeat (argument) @(negedge clk_reg);
          reg_release();
        end

        OP_READ: begin
          reg_access(1'b0, addr, 32'h0, value);
          if ((value & mask) != (data & mask)) begin
            fail($sformatf("read of %h gave %h, expected %h under mask %h", addr, value, data, mask));
          end
          if ((flags & FLAG_TOGGLE) != 0) begin
            check_toggle(addr, value[31], data[31]);
          end
        end

        OP_READ_ALT: begin
          group = flags[5:0];
          alt_data = script[step + 1][63:32];
          alt_mask = script[step + 1][31:0];
          reg_access(1'b0, addr, 32'h0, value);
          if (group_choice[group] == 0) begin
            if ((value & mask) == (data & mask)) begin
              group_choice[group] = 1;
            end else if ((value & alt_mask) == (alt_data & alt_mask)) begin
              group_choice[group] = 2;
            end
          end
          if (group_choice[group] == 1 && (value & mask) != (data & mask)) begin
            fail($sformatf("read of %h gave %h, expected %h for the order of group %0d taken so far", addr,
                           value, data, group));
          end else if (group_choice[group] == 2 && (value & alt_mask) != (alt_data & alt_mask)) begin
            fail($sformatf("read of %h gave %h, expected %h for the order of group %0d taken so far", addr,
                           value, alt_data, group));
          end else if (group_choice[group] == 0) begin
            fail($sformatf("read of %h gave %h, which fits neither order of group %0d (%h or %h)", addr, value,
                           group, data, alt_data));
          end
          step++;
        end

        OP_RESET_CORE: begin
          adc_fall();
          rst_n = 1'b0;
          repeat (argument) @(negedge clk_adc);
          rst_n = 1'b1;
        end

        OP_RESET_CORE_CLK: begin
          @(posedge clk_reg);
          #(data / 1000.0);
          @(posedge clk);
          #0.010;
          rst_n = 1'b0;
          repeat (argument) @(posedge clk);
          #0.010;
          rst_n = 1'b1;
        end

        OP_RESET_ADC: begin
          adc_fall();
          rst_adc_n = 1'b0;
          repeat (argument) @(negedge clk_adc);
          rst_adc_n = 1'b1;
          if (flags[0]) begin
            base = edge_count;
          end
        end

        OP_ADC_HOLD: begin
          adc_fall();
          rst_adc_n = 1'b0;
        end

        OP_ADC_RELEASE: begin
          adc_fall();
          rst_adc_n = 1'b1;
        end

        OP_RESET_REG: begin
          reg_fall();
          rst_reg_n = 1'b0;
          reg_req = 1'b0;
          reg_busy = 1'b0;
          repeat (argument) @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end

        OP_WAIT_RECORDS: begin
          deadline = $realtime + mask * 1000.0;
          while (received_total < argument && $realtime < deadline) begin
            @(negedge clk);
          end
          if (received_total < argument) begin
            fail($sformatf("only %0d of %0d records within %0d us", received_total, argument, mask));
          end
        end

        OP_CHECK_RECORDS: begin
          check_records();
        end

        OP_FIGURE_START: begin
          marker_total = 0;
        end

        OP_FIGURE_STOP: begin
          figure_report(argument);
        end

        default: begin
          fail($sformatf("unknown script opcode %h", op));
        end
      endcase
    end
  endtask

  // power-up state
  // every reset is asserted with the clocks running, as at time 0, and the clocks are then stopped
  task automatic restart();
    adc_fall();
    rst_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_reg_n = 1'b0;
    epoch_strobe = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (16) @(negedge clk_reg);
    loaded = 1'b0;
    clocks_on = 1'b0;
    #((clk_ps + adc_ps + reg_ps) / 1000.0);

    clk_fall_time = -1.0;
    adc_fall_time = -1.0;
    reg_fall_time = -1.0;
    edge_count = 0;
    base = -1;
    stream_ended = 1'b0;
    {adc_l1_i, adc_l1_q, adc_l2_i, adc_l2_q, adc_l5_i, adc_l5_q} = '0;
    ready_lfsr = 16'hace1;
    obs_ready = 1'b0;

    reg_busy = 1'b0;
    ack_time = 0.0;
    reg_req_seen = 1'b0;
    reg_ack_seen = 1'b0;
    reg_rdata_seen = '0;
    reg_reset_age = 0;
    core_reset_age_reg = 0;
    core_fall_edges = -1;
    ack_fell_held = 1'b0;

    received_total = 0;
    last_order = 0;
    obs_held = 1'b0;
    obs_held_data = '0;
    core_reset_age = 0;
    unexpected_total = 0;
    order_misses = 0;
    order_note = "";
    marker_total = 0;
    for (int i = 0; i < 256; i++) begin
      toggle_seen[i] = 1'b0;
    end
    step = -1;
  endtask

  // one case, with its own watchdog
  task automatic run_case();
    clocks_on = 1'b1;
    loaded = 1'b1;
    reg_idle_bus();
    fork
      play_events();
    join_none

    fork
      begin
        run_script();
        if (stream_ended) begin
          fail("the sample stream ran out before the script ended");
        end
        if (reg_busy) begin
          fail("a register request was left open at the end of the script");
        end
      end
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
      list = "workload";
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
