`timescale 1ns/1ps

module bridge_reset_tb;

  localparam logic [15:0] ID = 16'h8000;
  localparam logic [15:0] LOCK_UPPER = 16'h8004;
  localparam logic [31:0] TOP_ID = 32'h54524b01;
  localparam logic [31:0] LOCK_UPPER_RESET = 32'h00000400;
  localparam int ACK_LIMIT = 200;
  localparam int DONE_LIMIT_NS = 400;
  localparam int HOLD_EDGES = 12;

  // state codes in the order that reg_bridge declares them
  localparam int R_WAIT = 2;
  localparam int R_ACK = 3;
  localparam int C_IDLE = 0;

  logic         clk_adc = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic [1:0]   adc_l1_i = 2'b00;
  logic [1:0]   adc_l1_q = 2'b01;
  logic [1:0]   adc_l2_i = 2'b10;
  logic [1:0]   adc_l2_q = 2'b11;
  logic [1:0]   adc_l5_i = 2'b01;
  logic [1:0]   adc_l5_q = 2'b00;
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
  logic         obs_ready = 1'b1;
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

  // seeded draws
  // a small generator of its own gives the same draws in every simulator
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned draw(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // clocks at their real periods, each started at a phase that the seed draws
  bit clocks_on = 1'b0;
  real clk_start_ns = 0.0;
  real reg_start_ns = 0.0;
  real adc_start_ns = 0.0;

  initial begin
    wait (clocks_on);
    #(clk_start_ns);
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(reg_start_ns);
    forever begin
      #5.0 clk_reg = 1'b1;
      #5.0 clk_reg = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(adc_start_ns);
    forever begin
      #6.110 clk_adc = 1'b1;
      #6.109 clk_adc = 1'b0;
    end
  end

  // sample codes keep moving so that the core takes words between the resets
  always @(negedge clk_adc) begin
    {adc_l1_i, adc_l1_q, adc_l2_i, adc_l2_q, adc_l5_i, adc_l5_q} <= {adc_l1_q, adc_l2_i, adc_l2_q, adc_l5_i,
                                                                     adc_l5_q, adc_l1_i ^ adc_l2_q};
  end

  // results
  string run_name;
  int cases = 0;
  int failed_cases = 0;
  int misses = 0;
  int taken_before = 0;
  int taken_after = 0;

  task automatic miss(input string message);
    misses++;
    $display("MISS at %.3f ns, case %0d: %s", $realtime, cases, message);
  endtask

  // port rules around a core reset
  int fall_edges = -1;
  realtime fall_time = 0.0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  bit ack_fell_held = 1'b0;
  realtime ack_fell_time = 0.0;
  bit checking = 1'b0;

  realtime reg_edge_time = 0.0;

  always @(negedge rst_n) begin
    fall_edges = 0;
    fall_time = $realtime;
  end

  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
  end

  always @(posedge clk_reg) begin
    if (fall_edges >= 0) begin
      fall_edges++;
    end
    if (checking) begin
      if (fall_edges == 5 && reg_ack !== 1'b0) begin
        miss($sformatf("reg_ack %b at the fifth clk_reg edge after rst_n fell at %.3f ns", reg_ack, fall_time));
      end
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && ack_fell_held) begin
        miss($sformatf("reg_ack rose again under the request whose acknowledge fell at %.3f ns", ack_fell_time));
      end
      if (req_before === 1'b1 && reg_req === 1'b1 && ack_before === 1'b1 && reg_ack === 1'b0) begin
        ack_fell_held = 1'b1;
        ack_fell_time = $realtime;
      end
      if (reg_req !== 1'b1) begin
        ack_fell_held = 1'b0;
      end
    end
    if (fall_edges >= 5) begin
      fall_edges = -1;
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // bridge probes
  // each clk_reg edge samples the register side before its own update, so the next edge shows what
  // the edge did
  int access_number = 0;
  bit capture_open = 1'b0;
  bit captured = 1'b0;
  bit counting = 1'b0;
  realtime capture_time = 0.0;
  int capture_rises = 0;
  logic [31:0] capture_rdata = '0;
  int counted_access = 0;
  logic stage1_before = 1'b0;
  int state_before = 0;
  realtime edge_before = 0.0;
  logic [31:0] access_rdata_before = '0;
  logic [3:0] core_state_last = '0;
  realtime done_rise_times [$];
  realtime accept_times [$];
  realtime rdata_change_times [$];
  logic [31:0] rdata_change_values [$];

  always @(posedge dut.u_reg_bridge.done) begin
    done_rise_times.push_back($realtime);
  end

  always @(dut.u_reg_bridge.core_state) begin
    if (core_state_last === 4'(C_IDLE) && dut.u_reg_bridge.core_state !== 4'(C_IDLE)) begin
      accept_times.push_back($realtime);
    end
    core_state_last = dut.u_reg_bridge.core_state;
  end

  always @(dut.u_reg_bridge.access_rdata) begin
    rdata_change_times.push_back($realtime);
    rdata_change_values.push_back(dut.u_reg_bridge.access_rdata);
  end

  always @(posedge clk_reg) begin
    logic stage1_now;
    int state_now;
    int changes;

    stage1_now = dut.u_reg_bridge.u_done_sync.stage1_q;
    state_now = dut.u_reg_bridge.reg_state;

    // first capture of done, at the previous edge
    if (checking && capture_open && stage1_now === 1'b1 && stage1_before === 1'b0
        && state_before == R_WAIT) begin
      capture_open = 1'b0;
      captured = 1'b1;
      counting = 1'b1;
      capture_time = edge_before;
      capture_rdata = access_rdata_before;
      capture_rises = 0;
      foreach (done_rise_times[i]) begin
        if (done_rise_times[i] < capture_time) begin
          capture_rises++;
        end
      end
    end

    // reg_rdata loaded at the previous edge
    if (checking && state_before == R_WAIT && state_now != R_WAIT) begin
      if (!captured) begin
        miss($sformatf("the register side left R_WAIT at %.3f ns with no capture of done", edge_before));
      end else begin
        changes = 0;
        foreach (rdata_change_times[i]) begin
          if (rdata_change_times[i] >= capture_time && rdata_change_times[i] <= edge_before) begin
            changes++;
            miss($sformatf("access_rdata changed to %h at %.3f ns, after done was taken at %.3f ns %s %.3f ns",
                           rdata_change_values[i], rdata_change_times[i], capture_time,
                           "and before reg_rdata was loaded at", edge_before));
          end
        end
        if (changes == 0 && state_now == R_ACK && reg_rdata !== capture_rdata) begin
          miss($sformatf("reg_rdata loaded %h at %.3f ns, access_rdata held %h when done was taken", reg_rdata,
                         edge_before, capture_rdata));
        end
      end
    end

    // the next start ends the count of acceptances
    if (checking && dut.u_reg_bridge.start === 1'b1) begin
      if (counting) begin
        foreach (accept_times[i]) begin
          if (accept_times[i] > capture_time) begin
            miss($sformatf("the core accepted an access at %.3f ns, after done was taken at %.3f ns %s",
                           accept_times[i], capture_time, "and before the next start"));
          end
        end
        counted_access = access_number;
      end
      access_number++;
      capture_open = 1'b1;
      captured = 1'b0;
      counting = 1'b0;
      done_rise_times.delete();
      accept_times.delete();
      rdata_change_times.delete();
      rdata_change_values.delete();
    end

    stage1_before = stage1_now;
    state_before = state_now;
    edge_before = $realtime;
    access_rdata_before = dut.u_reg_bridge.access_rdata;
  end

  // host
  // the host samples the port at falling clk_reg edges, midway between the bridge's edges
  task automatic raise(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  task automatic wait_ack(output bit ok, output logic [31:0] rdata);
    int cycles;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(negedge clk_reg);
      cycles++;
    end
    ok = reg_ack === 1'b1;
    rdata = reg_rdata;
    if (!ok) begin
      miss($sformatf("no reg_ack within %0d clk_reg cycles (address %h)", ACK_LIMIT, reg_addr));
    end
  endtask

  task automatic drop();
    int cycles;

    @(negedge clk_reg);
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      miss($sformatf("reg_ack still %b %0d clk_reg cycles after the request fell", reg_ack, ACK_LIMIT));
    end
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [31:0] expected);
    bit ok;
    logic [31:0] rdata;

    raise(write, addr, wdata);
    wait_ack(ok, rdata);
    if (ok && rdata !== expected) begin
      miss($sformatf("%s of %h returned %h, expected %h", write ? "write" : "read", addr, rdata, expected));
    end
    drop();
  endtask

  // core reset pulses
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.010;
    rst_n = 1'b1;
  endtask

  // a core reset of exactly 8 clk cycles under an acknowledged read that the host holds
  task automatic run_ack(input int phases);
    int step_ps;
    int shift_ps;
    int offset_ps;
    int errors;
    bit ok;
    logic [31:0] rdata;
    real phase_min;
    real phase_max;
    real phase;

    step_ps = 10000 / phases;
    shift_ps = draw(step_ps);
    phase_min = 10.0;
    phase_max = 0.0;
    for (int index = 0; index < phases; index++) begin
      cases++;
      errors = misses;
      offset_ps = index * step_ps + shift_ps;

      access(1'b1, LOCK_UPPER, 32'h123 | (cases << 12), 32'h0);
      raise(1'b0, ID, 32'h0);
      wait_ack(ok, rdata);
      if (ok && rdata !== TOP_ID) begin
        miss($sformatf("held read of ID returned %h", rdata));
      end

      @(posedge clk_reg);
      #(offset_ps / 1000.0);
      @(posedge clk);
      #0.010;
      phase = $realtime - reg_edge_time;
      phase_min = phase < phase_min ? phase : phase_min;
      phase_max = phase > phase_max ? phase : phase_max;
      fork
        core_reset(8);
      join_none
      repeat (HOLD_EDGES) @(posedge clk_reg);
      drop();

      access(1'b0, ID, 32'h0, TOP_ID);
      access(1'b0, LOCK_UPPER, 32'h0, LOCK_UPPER_RESET);
      if (misses != errors) begin
        failed_cases++;
        $display("case %0d failed: rst_n fell %.3f ns after a clk_reg edge", cases, phase);
      end
    end
    $display("phases: rst_n fell %.3f to %.3f ns after a clk_reg edge", phase_min, phase_max);
  endtask

  // reads and writes of LOCK_UPPER met by a core reset that starts after done rose
  task automatic replay_case(input bit write, input int start_ps, input int cycles);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit ok;
    bit seen;
    int held_access;

    cases++;
    value = 32'h123 | (cases << 12);

    if (!write) begin
      access(1'b1, LOCK_UPPER, value, 32'h0);
    end
    #(draw(10000) / 1000.0);

    raise(write, LOCK_UPPER, write ? value : 32'h0);
    fork
      begin
        wait_ack(ok, rdata);
        held_access = access_number;
        drop();
      end
      begin
        seen = 1'b0;
        fork
          begin
            @(posedge dut.u_reg_bridge.done);
            seen = 1'b1;
          end
          #(DONE_LIMIT_NS);
        join_any
        disable fork;
        if (!seen) begin
          miss($sformatf("done did not rise within %0d ns of the request", DONE_LIMIT_NS));
        end else begin
          #(start_ps / 1000.0);
          core_reset(cycles);
        end
      end
    join

    if (captured && capture_rises == 1) begin
      taken_before++;
    end else if (captured) begin
      taken_after++;
    end

    if (!captured) begin
      miss("the register side never took done of the held access");
    end else if (ok && write) begin
      if (rdata !== 32'h0) begin
        miss($sformatf("held write returned %h", rdata));
      end
    end else if (ok) begin
      // done taken before the reset means the data of the access performed before it
      expected = capture_rises == 1 ? value : LOCK_UPPER_RESET;
      if (rdata !== expected) begin
        miss($sformatf("held read of LOCK_UPPER returned %h, expected %h (written %h, done %s the reset)",
                       rdata, expected, value, capture_rises == 1 ? "taken before" : "taken after"));
      end
    end

    // a write whose done was taken before the reset must not be performed again
    if (write) begin
      expected = captured && capture_rises == 1 ? LOCK_UPPER_RESET : value;
    end else begin
      expected = LOCK_UPPER_RESET;
    end
    access(1'b0, LOCK_UPPER, 32'h0, expected);
    if (counted_access != held_access) begin
      miss("the acceptances after the capture of done were never counted");
    end
    access(1'b0, ID, 32'h0, TOP_ID);
  endtask

  task automatic run_replay(input int draws);
    int errors;
    int start_ps;
    int cycles;
    bit write;
    int lengths [5] = '{8, 11, 16, 23, 30};

    for (int index = 0; index < 2 * 16 * 5 + draws; index++) begin
      errors = misses;
      if (index < 2 * 16 * 5) begin
        write = index % 2;
        start_ps = 1000 * ((index / 2) % 16);
        cycles = lengths[index / 32];
      end else begin
        write = draw(2);
        start_ps = draw(15001);
        cycles = 8 + draw(23);
      end
      replay_case(write, start_ps, cycles);
      if (misses != errors) begin
        failed_cases++;
        $display("case %0d failed: %s, rst_n %0d ps after done for %0d clk cycles, done taken after %0d rise(s)",
                 cases, write ? "write" : "read", start_ps, cycles, capture_rises);
      end
    end

    // both outcomes must occur, or one of the checks never ran
    $display("done taken before the reset in %0d cases, after it in %0d", taken_before, taken_after);
    if (taken_before == 0 || taken_after == 0) begin
      miss("the sweep did not reach both sides of the reset");
    end
  endtask

  initial begin
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "ack";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9e3779b9);
    end
    clk_start_ns = draw(943) / 1000.0;
    reg_start_ns = draw(10000) / 1000.0;
    adc_start_ns = draw(12219) / 1000.0;
    clocks_on = 1'b1;

    // power-up, all three resets long enough for every synchronizer
    #200;
    rst_reg_n = 1'b1;
    rst_adc_n = 1'b1;
    #50;
    rst_n = 1'b1;
    #300;
    @(posedge clk_reg);
    checking = 1'b1;
    access(1'b0, ID, 32'h0, TOP_ID);

    fork
      begin
        if (run_name == "ack") begin
          run_ack(24);
        end else if (run_name == "replay") begin
          run_replay(100);
        end else begin
          miss({"unknown run ", run_name});
        end
      end
      begin
        #2ms;
        miss("watchdog: run still going after 2 ms");
      end
    join_any
    disable fork;

    if (cases == 0) begin
      miss("no case ran");
    end
    if (misses == 0) begin
      $display("BRIDGE PASS: run %s, seed %0d, %0d cases, 0 misses", run_name, seed, cases);
    end else begin
      $display("BRIDGE FAIL: run %s, seed %0d, %0d cases, %0d failed, %0d misses", run_name, seed, cases,
               failed_cases, misses);
      $error("%0d misses", misses);
    end
    $finish;
  end

endmodule
