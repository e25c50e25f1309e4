// Directed TAP bench of dill_cfar: MBIST_CTRL's update with tap_tck stopped, and TAP resets during a BIST
`timescale 1ns/1ps

module tap_bist_tb;

  // Configuration word, in ring bit order
  typedef struct packed {
    logic [3:0] seed_span;
    logic [7:0] mr_limit;
    logic [7:0] vi_limit;
    logic [7:0] scale;
    logic [3:0] rank_half;
    logic [4:0] rank_full;
  } cfg_t;

  localparam cfg_t CFG_LOADED = {4'd5, 8'h28, 8'h38, 8'h44, 4'd7, 5'd15};

  localparam real RING_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real RING_LAUNCH = 2.0;
  localparam int RING_PAD = 3;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_MBIST_MAP = 4'b1010;

  // mag_tready falls on the fourth core edge after the falling edge of tap_tck in Update-DR: the
  // request's two synchronizer flops, the admission register and the ready register.
  localparam int READY_FALL_LIMIT = 4;

  // An empty datapath holds mag_tready low for the drain check, the March and the reset after it
  localparam int READY_LOW_CYCLES = 2595;

  // The core raises done 2,580 core edges after the Update-DR fall: 2 to take the request, 12 to
  // drain an empty datapath and raise bist_run, 2,566 for the March and its result. MBIST_STAT
  // captures done from the fifth tap_tck rising edge after the first one that samples the core's
  // done: two synchronizer edges, then the falling edges that take the map and confirm it three
  // times.
  localparam int CORE_DONE_CYCLES = 2580;
  localparam int TAP_DONE_CYCLES = 5;

  localparam int STOPPED_WAIT = 6000;
  localparam int STOPPED_HOLD = 1000;
  localparam int RESULT_WAIT = 4000;
  localparam int POLLS = 300;

  // Clocks, resets and ports
  real clk_period = 5.714;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  bit tck_running = 1'b1;

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  logic [31:0] mag_tdata = '0;
  logic mag_tvalid = 1'b0;
  logic mag_tlast = 1'b0;
  logic mag_tuser = 1'b0;
  wire mag_tready;
  wire [47:0] det_tdata;
  wire det_tvalid;
  logic det_tready = 1'b1;
  wire det_tlast;
  logic ring_in = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  dill_cfar u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mag_tdata   (mag_tdata),
    .mag_tvalid  (mag_tvalid),
    .mag_tready  (mag_tready),
    .mag_tlast   (mag_tlast),
    .mag_tuser   (mag_tuser),
    .det_tdata   (det_tdata),
    .det_tvalid  (det_tvalid),
    .det_tready  (det_tready),
    .det_tlast   (det_tlast),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_update (ring_update),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Rising clk edges fall on odd picoseconds and every ring_clk and tap_tck edge on an even one,
  // so a sample taken at an edge of one clock never races the other.
  initial begin
    longint half_ps;
    void'($value$plusargs("period_ns=%f", clk_period));
    half_ps = longint'(clk_period * 500.0);
    #((half_ps | 1) / 1000.0);
    forever begin
      clk = 1'b1;
      #(half_ps / 1000.0);
      clk = 1'b0;
      #(half_ps / 1000.0);
    end
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // tap_tck stops low at the end of a cycle, and its first edge after a restart comes at once
  initial begin
    #7.9;
    forever begin
      if (!tck_running)
        wait (tck_running);
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  task automatic wait_even_ps();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    if (now_ps[0])
      #1.001;
    else
      #1.0;
  endtask

  task automatic tck_start();
    wait_even_ps();
    tck_running = 1'b1;
  endtask

  // Probes for the figures: the core's done at the top and the TAP's done flag
  wire probe_core_done = u_dut.tap_bist_done;
  wire probe_bist_run = u_dut.bist_run;
  wire probe_done_flag = u_dut.u_jtag_tap.done_flag_q;

  // Run state and reporting
  string scenario_name = "start_up";
  int scenarios = 0;
  int planned = 6;
  int errors = 0;
  int bench_errors = 0;
  int scenario_errors = 0;
  bit checks_on = 1'b0;

  // Figures for the SUMMARY line, -1 until measured
  int ready_fall_cycles = -1;
  real ready_fall_ns = -1.0;
  int ready_low_cycles = -1;
  int core_done_cycles = -1;
  int tap_done_cycles = -1;
  real done_readable_ns = -1.0;
  int done_readable_core = -1;
  int done_readable_tck = -1;
  int resets_checked = 0;

  int printed = 0;
  localparam int PRINT_LIMIT = 100;

  function automatic void report(string message);
    printed++;
    if (printed <= PRINT_LIMIT)
      $display("%s", message);
    else if (printed == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted and not printed");
  endfunction

  function automatic void fail(string message);
    errors++;
    scenario_errors++;
    report($sformatf("ERROR %s: %s", scenario_name, message));
  endfunction

  function automatic void bench_error(string message);
    bench_errors++;
    scenario_errors++;
    report($sformatf("ERROR bench: %s: %s", scenario_name, message));
  endfunction

  task automatic begin_scenario(string name);
    scenario_name = name;
    scenario_errors = 0;
    $display("scenario %s at %0.3f ns", name, $realtime);
  endtask

  task automatic end_scenario(string figures);
    scenarios++;
    $display("SCENARIO %s %s errors=%0d %s", scenario_name, scenario_errors == 0 ? "PASS" : "FAIL", scenario_errors,
             figures);
  endtask

  task automatic finish_run();
    $display("SUMMARY scenarios=%0d planned=%0d errors=%0d bench_errors=%0d ready_fall_cycles=%0d ready_fall_ns=%0.3f ready_low_cycles=%0d core_done_cycles=%0d tap_done_cycles=%0d done_readable_core=%0d done_readable_tck=%0d done_readable_ns=%0.3f resets_checked=%0d",
             scenarios, planned, errors, bench_errors, ready_fall_cycles, ready_fall_ns, ready_low_cycles,
             core_done_cycles, tap_done_cycles, done_readable_core, done_readable_tck, done_readable_ns,
             resets_checked);
    if (errors == 0 && bench_errors == 0 && scenarios == planned)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Core cycle count, mag_tready edges and BIST runs
  longint cycle = 0;
  int ready_falls = 0;
  int ready_rises = 0;
  longint ready_fell_at [$];
  realtime ready_fell_time [$];
  longint ready_rose_at [$];
  logic ready_seen = 1'bx;
  int bist_runs = 0;
  longint core_done_at = -1;
  logic core_done_seen = 1'b0;

  realtime edge_at = 0.0;

  always @(posedge clk) begin
    cycle++;
    edge_at = $realtime;
  end

  always @(negedge clk) begin
    if (checks_on && $isunknown(mag_tready) && !$isunknown(ready_seen))
      fail("mag_tready unknown");
    if (ready_seen === 1'b1 && mag_tready === 1'b0) begin
      ready_falls++;
      ready_fell_at.push_back(cycle);
      ready_fell_time.push_back(edge_at);
    end
    if (ready_seen === 1'b0 && mag_tready === 1'b1) begin
      ready_rises++;
      ready_rose_at.push_back(cycle);
    end
    ready_seen = mag_tready;
    if (probe_core_done === 1'b1 && core_done_seen !== 1'b1)
      core_done_at = cycle;
    core_done_seen = probe_core_done;
  end

  always @(posedge probe_bist_run)
    bist_runs++;

  // TAP's part of the time to done: tap_tck rising edges from the first one that samples the core's
  // done to the first one at which a Capture-DR of MBIST_STAT would take done
  bit tap_part_armed = 1'b0;
  int tap_part_edges = 0;
  int tap_part_result = -1;
  realtime tap_part_done_at = 0.0;

  always @(posedge tap_tck)
    if (tap_part_armed) begin
      if (tap_part_edges > 0 || probe_core_done === 1'b1)
        tap_part_edges++;
      if (tap_part_edges > 0 && probe_done_flag === 1'b1) begin
        tap_part_result = tap_part_edges - 1;
        tap_part_done_at = $realtime;
        tap_part_armed = 1'b0;
      end
    end

  task automatic tap_part_arm();
    tap_part_edges = 0;
    tap_part_result = -1;
    tap_part_armed = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Register ring host
  //--------------------------------------------------------------------------

  task automatic ring_load(cfg_t value);
    logic [39:0] word;
    word = {3'b000, value};
    @(posedge ring_clk);
    #(RING_LAUNCH);
    for (int i = 0; i < RING_PAD + 40; i++) begin
      ring_in = i < RING_PAD ? 1'b0 : word[i - RING_PAD];
      @(posedge ring_clk);
      #(RING_LAUNCH);
    end
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(RING_LAUNCH);
    ring_update = 1'b0;
    repeat (100) @(posedge clk);
  endtask

  //--------------------------------------------------------------------------
  // TAP host, driving on the falling edge and sampling on the rising edge
  //--------------------------------------------------------------------------

  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    if (!tck_running)
      bench_error("a TAP step with tap_tck stopped");
    if (tap_tck)
      @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    @(negedge tap_tck);
  endtask

  task automatic tap_moves(logic [7:0] tms, int count);
    logic tdo;
    for (int i = 0; i < count; i++)
      tap_step(tms[i], 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-xR and back to Run-Test/Idle
  task automatic tap_shift(int count, logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_moves(8'b01, 2);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [31:0] captured;
    tap_moves(8'b0011, 4);
    tap_shift(4, 32'(code), captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR capture %b, expected 01 in its low bits", captured[3:0]));
  endtask

  task automatic tap_dr(int count, logic [31:0] data_in, output logic [31:0] data_out);
    tap_moves(8'b001, 3);
    tap_shift(count, data_in, data_out);
  endtask

  // Four TMS lows reach Run-Test/Idle even when the first edges after a release are ignored
  task automatic tap_enter_idle();
    tap_moves(8'b0000, 4);
  endtask

  // A DR scan of a 1 into MBIST_CTRL from Run-Test/Idle, up to the falling edge of tap_tck in
  // Update-DR. It gives the time and the core cycle count of that edge.
  task automatic request_to_update(output longint fall_cycle, output realtime fall_at);
    logic tdo;
    tap_moves(8'b001, 3);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);
    fall_cycle = cycle;
    fall_at = $realtime;
  endtask

  task automatic request_bist(output longint fall_cycle, output realtime fall_at);
    logic tdo;
    tap_ir(IR_MBIST_CTRL);
    request_to_update(fall_cycle, fall_at);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic read_result(output logic [2:0] status, output logic [17:0] map);
    logic [31:0] data;
    tap_ir(IR_MBIST_STAT);
    tap_dr(3, 32'h0, data);
    status = data[2:0];
    tap_ir(IR_MBIST_MAP);
    tap_dr(18, 32'h0, data);
    map = data[17:0];
  endtask

  task automatic check_result(logic [2:0] status_expected, string when);
    logic [2:0] status;
    logic [17:0] map;
    read_result(status, map);
    if (status !== status_expected)
      fail($sformatf("%s: MBIST_STAT {fail,done,busy} %b, expected %b", when, status, status_expected));
    if (map !== 18'd0)
      fail($sformatf("%s: MBIST_MAP %b, expected all zero", when, map));
  endtask

  // MBIST_STAT is polled in 3-bit scans until busy is 0 and done is 1
  task automatic poll_done(string when);
    logic [31:0] data;
    logic [2:0] status;
    tap_ir(IR_MBIST_STAT);
    status = 3'b001;
    for (int poll = 0; poll < POLLS && status[1:0] !== 2'b10; poll++) begin
      repeat (10) @(posedge tap_tck);
      tap_dr(3, 32'h0, data);
      status = data[2:0];
    end
    if (status[1:0] !== 2'b10)
      fail($sformatf("%s: MBIST_STAT {fail,done,busy} %b after %0d polls, BIST not done", when, status, POLLS));
  endtask

  task automatic tms_reset(int highs);
    logic tdo;
    for (int i = 0; i < highs; i++)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // tap_trst_n low for four tap_tck cycles, asserted and released off the clock edges
  task automatic trst_reset();
    @(posedge tap_tck);
    #3.701;
    tap_trst_n = 1'b0;
    #(4.0 * TCK_PERIOD);
    tap_trst_n = 1'b1;
    tap_enter_idle();
  endtask

  task automatic wait_cycles_from(longint from, int count);
    while (cycle < from + longint'(count))
      @(posedge clk);
  endtask

  // The datapath must be idle with mag_tready high before a request
  task automatic require_ready();
    for (int i = 0; i < 200 && mag_tready !== 1'b1; i++)
      @(negedge clk);
    if (mag_tready !== 1'b1)
      fail("mag_tready low before the request, the datapath is not idle");
  endtask

  //--------------------------------------------------------------------------
  // Start-up: every reset held, then the configuration is loaded over the ring
  //--------------------------------------------------------------------------

  task automatic start_up();
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    fork
      begin
        repeat (20) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge ring_clk);
        #3.001;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge tap_tck);
        #5.001;
        tap_trst_n = 1'b1;
      end
    join
    tap_enter_idle();
    ring_load(CFG_LOADED);
    checks_on = 1'b1;
    require_ready();
  endtask

  //--------------------------------------------------------------------------
  // Scenarios
  //--------------------------------------------------------------------------

  // Update-DR of MBIST_CTRL, then tap_tck stopped low in Run-Test/Idle: the BIST must run
  // without another tap_tck edge
  task automatic update_dr_stopped_tck();
    longint fall_cycle;
    realtime fall_at;
    int falls_before;
    int rises_before;
    int runs_before;
    longint first_fall;
    longint first_rise;
    logic tdo;
    begin_scenario("update_dr_stopped_tck");
    require_ready();
    falls_before = ready_falls;
    rises_before = ready_rises;
    runs_before = bist_runs;
    core_done_at = -1;
    tap_ir(IR_MBIST_CTRL);
    request_to_update(fall_cycle, fall_at);
    tap_step(1'b0, 1'b0, tdo);
    tck_running = 1'b0;

    // The monitor counts at the same falling edges, so the loop may run one edge long. tap_tck
    // stays stopped for a while after mag_tready rises, and the BIST must not run again.
    for (int i = 0; i <= STOPPED_WAIT && ready_rises == rises_before; i++)
      @(negedge clk);
    if (ready_rises != rises_before) begin
      first_rise = ready_rose_at[rises_before];
      repeat (STOPPED_HOLD) @(negedge clk);
    end

    if (ready_falls == falls_before) begin
      fail($sformatf("mag_tready still high %0d core cycles after the falling edge of tap_tck in Update-DR of MBIST_CTRL with tap_tck stopped, no BIST ran",
                     STOPPED_WAIT));
    end else begin
      first_fall = ready_fell_at[falls_before];
      ready_fall_cycles = int'(first_fall - fall_cycle);
      ready_fall_ns = ready_fell_time[falls_before] - fall_at;
      if (ready_falls != falls_before + 1)
        fail($sformatf("mag_tready fell %0d times with tap_tck stopped, expected once", ready_falls - falls_before));
      else if (ready_fall_cycles > READY_FALL_LIMIT)
        fail($sformatf("mag_tready fell %0d core cycles after the falling edge of tap_tck in Update-DR of MBIST_CTRL, the bound is %0d",
                       ready_fall_cycles, READY_FALL_LIMIT));
      if (ready_rises == rises_before) begin
        fail($sformatf("mag_tready still low %0d core cycles after the request with tap_tck stopped, the BIST did not finish",
                       STOPPED_WAIT));
      end else begin
        ready_low_cycles = int'(first_rise - first_fall);
        if (ready_low_cycles != READY_LOW_CYCLES)
          fail($sformatf("mag_tready low for %0d core cycles with an empty datapath, expected %0d", ready_low_cycles,
                         READY_LOW_CYCLES));
        if (core_done_at < 0 || core_done_at > first_rise)
          fail("mag_tready rose before the core raised done");
      end
    end
    if (bist_runs != runs_before + 1)
      fail($sformatf("bist_run rose %0d times with tap_tck stopped, expected once", bist_runs - runs_before));
    if (core_done_at < 0) begin
      fail("the core raised no done with tap_tck stopped");
    end else begin
      core_done_cycles = int'(core_done_at - fall_cycle);
      if (core_done_cycles != CORE_DONE_CYCLES)
        fail($sformatf("the core raised done %0d core cycles after the Update-DR fall, expected %0d", core_done_cycles,
                       CORE_DONE_CYCLES));
    end

    // tap_tck restarted: the TAP takes the done that the core holds
    tap_part_arm();
    tck_start();
    poll_done("after tap_tck restarted");
    tap_done_cycles = tap_part_result;
    if (tap_part_result < 0)
      fail("MBIST_STAT never took done after tap_tck restarted");
    else if (tap_part_result != TAP_DONE_CYCLES)
      fail($sformatf("MBIST_STAT took done %0d tap_tck cycles after the first edge that sampled the core's done, expected %0d",
                     tap_part_result, TAP_DONE_CYCLES));
    check_result(3'b010, "after the BIST run with tap_tck stopped");
    end_scenario($sformatf("ready_fall_cycles=%0d ready_low_cycles=%0d core_done_cycles=%0d tap_done_cycles=%0d",
                           ready_fall_cycles, ready_low_cycles, core_done_cycles, tap_part_result));
  endtask

  // One BIST withdrawn by a TAP reset: it completes, runs once only, and leaves no result
  task automatic reset_case(string label, int delay, int highs, bit by_trst);
    longint fall_cycle;
    longint reset_cycle;
    realtime fall_at;
    int falls_before;
    int runs_before;
    logic [2:0] status;
    logic [17:0] map;
    require_ready();
    falls_before = ready_falls;
    runs_before = bist_runs;
    request_bist(fall_cycle, fall_at);
    wait_cycles_from(fall_cycle, delay);
    if (mag_tready !== 1'b0)
      fail($sformatf("%s: mag_tready high %0d core cycles after the request, the core has not taken it", label, delay));
    reset_cycle = cycle;
    if (by_trst)
      trst_reset();
    else
      tms_reset(highs);
    wait_cycles_from(reset_cycle, RESULT_WAIT);
    read_result(status, map);
    if (status !== 3'b000)
      fail($sformatf("%s: MBIST_STAT {fail,done,busy} %b, expected 000 as after tap_trst_n", label, status));
    if (map !== 18'd0)
      fail($sformatf("%s: MBIST_MAP %b, expected all zero", label, map));
    if (mag_tready !== 1'b1)
      fail($sformatf("%s: mag_tready still low %0d core cycles after the reset, the BIST did not complete", label,
                     RESULT_WAIT));
    if (ready_falls != falls_before + 1)
      fail($sformatf("%s: mag_tready fell %0d times, expected once", label, ready_falls - falls_before));
    if (bist_runs != runs_before + 1)
      fail($sformatf("%s: bist_run rose %0d times, expected once", label, bist_runs - runs_before));
    resets_checked++;
  endtask

  // TMS high for five or more edges at delays from 200 to 1,700 core cycles after the request
  task automatic tms_reset_during_bist();
    int delays [5] = '{200, 550, 900, 1300, 1700};
    int highs [5] = '{5, 6, 5, 7, 5};
    begin_scenario("tms_reset_during_bist");
    foreach (delays[i])
      reset_case($sformatf("TMS high for %0d edges %0d core cycles after the request", highs[i], delays[i]), delays[i],
                 highs[i], 1'b0);
    end_scenario($sformatf("delays=200/550/900/1300/1700"));
  endtask

  // Test-Logic-Reset is reached on the third rising edge after the first one that samples the
  // core's done, between the falling edge at which the TAP takes the map and the one that keeps it
  task automatic tms_reset_in_confirm();
    longint fall_cycle;
    longint reset_cycle;
    realtime fall_at;
    int falls_before;
    int runs_before;
    int waited;
    logic [2:0] status;
    logic [17:0] map;
    begin_scenario("tms_reset_in_confirm");
    require_ready();
    falls_before = ready_falls;
    runs_before = bist_runs;
    request_bist(fall_cycle, fall_at);
    waited = 0;
    do begin
      @(posedge tap_tck);
      waited++;
    end while (probe_core_done !== 1'b1 && waited < 2000);
    if (probe_core_done !== 1'b1) begin
      fail("the core raised no done within 2,000 tap_tck cycles of the request");
    end else begin
      reset_cycle = cycle;
      tms_reset(5);
      wait_cycles_from(reset_cycle, RESULT_WAIT);
      read_result(status, map);
      if (status !== 3'b000)
        fail($sformatf("TMS reset in the confirm cycles: MBIST_STAT {fail,done,busy} %b, expected 000", status));
      if (map !== 18'd0)
        fail($sformatf("TMS reset in the confirm cycles: MBIST_MAP %b, expected all zero", map));
      if (ready_falls != falls_before + 1 || bist_runs != runs_before + 1)
        fail($sformatf("TMS reset in the confirm cycles: mag_tready fell %0d times and bist_run rose %0d times, expected once each",
                       ready_falls - falls_before, bist_runs - runs_before));
      resets_checked++;
    end
    end_scenario("");
  endtask

  task automatic trst_reset_during_bist();
    begin_scenario("trst_reset_during_bist");
    reset_case("tap_trst_n low 900 core cycles after the request", 900, 0, 1'b1);
    end_scenario("");
  endtask

  // A new request right after a TMS reset, while the withdrawn BIST still runs, must get a BIST of
  // its own. A second request with tap_tck running then gives the time to done.
  task automatic request_after_tms_reset();
    longint fall_cycle;
    realtime fall_at;
    int runs_before;
    logic tdo;
    begin_scenario("request_after_tms_reset");
    require_ready();
    runs_before = bist_runs;
    request_bist(fall_cycle, fall_at);
    wait_cycles_from(fall_cycle, 600);
    tms_reset(5);
    request_bist(fall_cycle, fall_at);
    poll_done("request after a TMS reset during a BIST");
    check_result(3'b010, "request after a TMS reset during a BIST");
    if (bist_runs != runs_before + 2)
      fail($sformatf("bist_run rose %0d times for the withdrawn BIST and the new request, expected twice",
                     bist_runs - runs_before));

    require_ready();
    runs_before = bist_runs;
    core_done_at = -1;
    tap_ir(IR_MBIST_CTRL);
    tap_part_arm();
    request_to_update(fall_cycle, fall_at);
    tap_step(1'b0, 1'b0, tdo);
    poll_done("second request with tap_tck running");
    check_result(3'b010, "second request with tap_tck running");
    if (bist_runs != runs_before + 1)
      fail($sformatf("bist_run rose %0d times for one request, expected once", bist_runs - runs_before));
    done_readable_core = core_done_at < 0 ? -1 : int'(core_done_at - fall_cycle);
    done_readable_tck = tap_part_result;
    done_readable_ns = tap_part_result < 0 ? -1.0 : tap_part_done_at - fall_at;
    if (done_readable_core != CORE_DONE_CYCLES || done_readable_tck != TAP_DONE_CYCLES)
      fail($sformatf("done readable after %0d core cycles and %0d tap_tck cycles, expected %0d and %0d",
                     done_readable_core, done_readable_tck, CORE_DONE_CYCLES, TAP_DONE_CYCLES));
    end_scenario($sformatf("done_readable_core=%0d done_readable_tck=%0d done_readable_ns=%0.3f", done_readable_core,
                           done_readable_tck, done_readable_ns));
  endtask

  // A TMS reset after a BIST has set done drops the result as tap_trst_n does
  task automatic tms_reset_after_done();
    begin_scenario("tms_reset_after_done");
    check_result(3'b010, "before the TMS reset");
    tms_reset(5);
    check_result(3'b000, "after a TMS reset that follows done");
    resets_checked++;
    end_scenario("");
  endtask

  // Run and watchdog
  initial begin
    fork
      begin
        #2000000.0;
        bench_error("watchdog: still running after 2,000 us");
        finish_run();
      end
    join_none
    start_up();
    update_dr_stopped_tck();
    tms_reset_during_bist();
    tms_reset_in_confirm();
    trst_reset_during_bist();
    request_after_tms_reset();
    tms_reset_after_done();
    finish_run();
  end

endmodule
