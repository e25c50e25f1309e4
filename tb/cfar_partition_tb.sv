// Testbench of cfar_partition alone: line bus, hit bus, status, BIST and clock gates (+test=bus or +test=bist)
`timescale 1ns/1ps

module cfar_partition_tb;

  // Configuration of a line, in the order of the ring word
  typedef struct packed {
    logic [3:0] seed_span;
    logic [7:0] mr_limit;
    logic [7:0] vi_limit;
    logic [7:0] scale;
    logic [3:0] rank_half;
    logic [4:0] rank_full;
  } cfg_t;

  localparam int STATUS_LATENCY = 3;
  localparam int BIST_LIMIT = 40000;

  // Clock, reset and ports
  real clk_period = 5.714;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic line_valid = 1'b0;
  wire line_ready;
  logic line_first = 1'b0;
  logic [7:0] line_index = '0;
  logic line_frame = 1'b0;
  logic line_drop = 1'b0;
  logic line_close = 1'b0;
  logic [31:0] line_data = '0;
  wire hit_valid;
  logic hit_ready = 1'b0;
  wire [47:0] hit_data;
  cfg_t cfg = '0;
  wire stat_idle;
  logic bist_mode = 1'b0;
  logic bist_run = 1'b0;
  wire bist_done;
  wire [3:0] bist_fail;
  wire [7:0] scan_out;

  cfar_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_first    (line_first),
    .line_index    (line_index),
    .line_frame    (line_frame),
    .line_drop     (line_drop),
    .line_close    (line_close),
    .line_data     (line_data),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .cfg_rank_full (cfg.rank_full),
    .cfg_rank_half (cfg.rank_half),
    .cfg_scale     (cfg.scale),
    .cfg_vi_limit  (cfg.vi_limit),
    .cfg_mr_limit  (cfg.mr_limit),
    .cfg_seed_span (cfg.seed_span),
    .stat_idle     (stat_idle),
    .bist_mode     (bist_mode),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Run state and error reporting
  string test_name = "";
  longint cycle = 0;
  int errors = 0;
  bit run_to_end = 1'b0;
  int records_taken = 0;
  int tokens_taken = 0;

  task automatic finish_run();
`ifdef CLOCK_GATE_CHECKS
    check_clock_gates();
`endif
    $display("SUMMARY test=%s cycles=%0d records=%0d tokens=%0d errors=%0d", test_name, cycle, records_taken,
             tokens_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 12 && !run_to_end) begin
      $display("SUMMARY test=%s stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic string show(logic [47:0] item);
    if (item[47])
      return $sformatf("token{parity %0d rest %h}", item[46], item[45:0]);
    return $sformatf("hit{parity %0d line %0d cell %0d window %0d magnitude %h stat %h}", item[46], item[45:38],
                     item[37:28], item[27:26], item[25:10], item[9:0]);
  endfunction

  // Records of a line of equal cells. Every chosen cell equals the value, so the statistic is the
  // value at any rank, and the halves have equal sums. A half is variable when 16 > vi_limit and
  // the means differ when 16 > mr_limit.
  function automatic int line_window(int position, logic [15:0] value, cfg_t line_cfg);
    if (position < 14)
      return 1;
    if (position > 1009)
      return 2;
    if (value == 0 || line_cfg.vi_limit < 16)
      return 0;
    if (line_cfg.mr_limit < 16)
      return 1;
    return 0;
  endfunction

  // Items the partition owes, in the order it must send them
  logic [47:0] expected [$];

  function automatic int push_line_records(int line, bit parity, logic [15:0] value, cfg_t line_cfg);
    int count;
    count = 0;
    if (16 * int'(value) > int'(value) * int'(line_cfg.scale))
      for (int c = 0; c < 1024; c++) begin
        expected.push_back({1'b0, parity, 8'(line), 10'(c), 2'(line_window(c, value, line_cfg)), value, value[15:6]});
        count++;
      end
    return count;
  endfunction

  // Lines as the sender presents them, read by the monitor at their start transfer
  typedef struct {
    int index;
    bit parity;
    logic [15:0] value;
    cfg_t line_cfg;
    bit drop;
  } line_plan_t;

  line_plan_t planned [$];
  line_plan_t receiving;
  bit line_in_progress = 1'b0;
  int line_beats = 0;
  int starts = 0;
  int lines_stored = 0;
  int lines_whole = 0;

  // Status expectations set by the scenarios: -1 don't care, else the level line_ready must have
  int ready_expected = -1;
  string ready_reason = "";
  int busy_streak = 0;
  bit in_bist = 1'b0;
  int bist_streak = 0;
  bit checks_on = 1'b0;

  // hit_data must hold while a record waits
  bit hit_stalled = 1'b0;
  logic [47:0] hit_held;

  always @(posedge clk) begin
    cycle++;
    if (checks_on) begin
      if (rst_n !== 1'b1) begin
        if (line_ready !== 1'b0 || hit_valid !== 1'b0 || stat_idle !== 1'b0 || bist_done !== 1'b0)
          fail($sformatf("line_ready %b hit_valid %b stat_idle %b bist_done %b during reset", line_ready, hit_valid,
                         stat_idle, bist_done));
        hit_stalled = 1'b0;
      end else begin
        if ($isunknown({line_ready, hit_valid, stat_idle, bist_done}))
          fail($sformatf("line_ready %b hit_valid %b stat_idle %b bist_done %b unknown", line_ready, hit_valid,
                         stat_idle, bist_done));
        if (hit_stalled && (hit_valid !== 1'b1 || hit_data !== hit_held))
          fail($sformatf("hit bus changed before its transfer: held %s, now valid %b %s", show(hit_held), hit_valid,
                         show(hit_data)));

        // stat_idle low while the partition holds something the bench gave it
        if (busy_streak >= STATUS_LATENCY && stat_idle !== 1'b0)
          fail($sformatf("stat_idle high with %0d items owed%s", expected.size(),
                         line_in_progress ? $sformatf(" and line %0d in transfer (%0d beats)", receiving.index,
                                                      line_beats) : ""));
        if (bist_streak >= STATUS_LATENCY && (stat_idle !== 1'b0 || line_ready !== 1'b0))
          fail($sformatf("stat_idle %b line_ready %b in BIST", stat_idle, line_ready));
        if (ready_expected >= 0 && line_ready !== 1'(ready_expected))
          fail($sformatf("line_ready %b, expected %0d: %s", line_ready, ready_expected, ready_reason));

        // hit bus
        if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
          if ($isunknown(hit_data))
            fail($sformatf("hit_data %h unknown while valid", hit_data));
          else if (expected.size() == 0)
            fail($sformatf("got %s, expected nothing", show(hit_data)));
          else begin
            if (hit_data !== expected[0])
              fail($sformatf("got %s, expected %s", show(hit_data), show(expected[0])));
            void'(expected.pop_front());
          end
          if (hit_data[47])
            tokens_taken++;
          else
            records_taken++;
        end
        hit_stalled = hit_valid === 1'b1 && hit_ready !== 1'b1;
        hit_held = hit_data;

        // line bus
        if (line_valid === 1'b1) begin
          if (line_ready === 1'b1 && line_close === 1'b1) begin
            starts++;
            expected.push_back({1'b1, line_frame, 46'd0});
          end else if (line_ready === 1'b1 && line_first === 1'b1) begin
            starts++;
            receiving = planned.pop_front();
            line_in_progress = 1'b1;
            line_beats = 1;
          end else if (line_first !== 1'b1 && line_close !== 1'b1 && line_in_progress) begin
            line_beats++;
            if (line_beats == 512) begin
              line_in_progress = 1'b0;
              if (!receiving.drop) begin
                void'(push_line_records(receiving.index, receiving.parity, receiving.value, receiving.line_cfg));
                lines_whole++;
              end
            end
          end
        end
      end
    end
    busy_streak = rst_n === 1'b1 && (line_in_progress || expected.size() != 0) ? busy_streak + 1 : 0;
    bist_streak = rst_n === 1'b1 && in_bist ? bist_streak + 1 : 0;
  end

  // Consumer, drives on the falling edge
  int ready_percent = 100;

  always @(negedge clk)
    hit_ready = $urandom_range(99) < ready_percent;

  // Line bus sender. Configuration lines carry noise except on a line's first beat.
  function automatic cfg_t noise_cfg();
    cfg_t noise;
    noise = 37'({$urandom(), $urandom()});
    return noise;
  endfunction

  task automatic drive_idle();
    line_valid = 1'b0;
    line_first = 1'($urandom_range(1));
    line_close = ~line_first & 1'($urandom_range(1));
    line_drop = 1'($urandom_range(1));
    line_index = 8'($urandom());
    line_frame = 1'($urandom_range(1));
    line_data = $urandom();
    cfg = noise_cfg();
  endtask

  // Presents a start beat until the partition takes it
  task automatic present_start();
    do
      @(posedge clk);
    while (line_ready !== 1'b1);
    @(negedge clk);
  endtask

  task automatic send_line(int index, bit parity, logic [15:0] value, cfg_t line_cfg, bit drop = 1'b0,
                           int gap_percent = 0);
    line_plan_t plan;
    plan.index = index;
    plan.parity = parity;
    plan.value = value;
    plan.line_cfg = line_cfg;
    plan.drop = drop;
    planned.push_back(plan);

    if (clk)
      @(negedge clk);
    line_valid = 1'b1;
    line_first = 1'b1;
    line_close = 1'b0;
    line_index = 8'(index);
    line_frame = parity;
    line_drop = 1'b0;
    line_data = {value, value};
    cfg = line_cfg;
    present_start();

    for (int beat = 1; beat < 512; beat++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        drive_idle();
        @(negedge clk);
      end
      line_valid = 1'b1;
      line_first = 1'b0;
      line_close = 1'b0;
      line_index = 8'($urandom());
      line_frame = 1'($urandom_range(1));
      line_drop = beat == 511 ? drop : 1'b0;
      line_data = {value, value};
      cfg = noise_cfg();
      @(negedge clk);
    end
    drive_idle();
  endtask

  task automatic send_marker(bit parity);
    if (clk)
      @(negedge clk);
    line_valid = 1'b1;
    line_first = 1'b0;
    line_close = 1'b1;
    line_frame = parity;
    line_drop = 1'b0;
    line_data = $urandom();
    present_start();
    drive_idle();
  endtask

  task automatic expect_ready(int level, string reason);
    repeat (STATUS_LATENCY) @(posedge clk);
    ready_reason = reason;
    ready_expected = level;
  endtask

  task automatic reset_pulse();
    @(negedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    expected.delete();
    planned.delete();
    line_in_progress = 1'b0;
    repeat (8) @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
  endtask

  // Out of reset the partition is ready and idle within a few cycles
  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (waited < limit && !(stat_idle === 1'b1 && line_ready === 1'b1 && hit_valid === 1'b0)) begin
      @(posedge clk);
      waited++;
    end
    if (stat_idle !== 1'b1 || line_ready !== 1'b1 || hit_valid !== 1'b0)
      fail($sformatf("%s: stat_idle %b line_ready %b hit_valid %b after %0d cycles", what, stat_idle, line_ready,
                     hit_valid, limit));
  endtask

  task automatic start_up();
    drive_idle();
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    checks_on = 1'b1;
    repeat (6) @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    wait_idle(10, "after reset");
  endtask

  // Everything owed has come out and the partition is idle again
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (waited < limit && expected.size() != 0) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d items still owed after %0d cycles, first %s", expected.size(), limit, show(expected[0])));
    wait_idle(64, "after the last item");
  endtask

  function automatic cfg_t line_config(logic [7:0] scale, logic [7:0] vi_limit, logic [7:0] mr_limit);
    cfg_t line_cfg;
    line_cfg = noise_cfg();
    line_cfg.scale = scale;
    line_cfg.vi_limit = vi_limit;
    line_cfg.mr_limit = mr_limit;
    return line_cfg;
  endfunction

  // Lines and markers: slow transfers, two pending markers, two stored lines, drops
  task automatic test_bus();
    cfg_t hits;
    cfg_t leading;
    cfg_t quiet;
    int first_start;
    hits = line_config(8'h08, 8'h30, 8'h30);
    leading = line_config(8'h0F, 8'h20, 8'h0C);
    quiet = line_config(8'h10, 8'h30, 8'h30);
    start_up();

    // a line with long gaps, then its marker
    ready_percent = 70;
    send_line(0, 1'b0, 16'hA5C3, hits, 1'b0, 60);
    send_marker(1'b0);
    drain();

    // With the hit bus stopped the line cannot finish, so markers after it stay pending. One
    // leaves room for another, two fill the room.
    ready_percent = 0;
    send_line(1, 1'b1, 16'h7E01, leading);
    send_marker(1'b1);
    expect_ready(1, "one line stored and one marker pending");
    repeat (40) @(posedge clk);
    ready_expected = -1;
    send_marker(1'b0);
    expect_ready(0, "two markers pending");
    fork
      send_line(2, 1'b0, 16'h0040, hits);
      begin
        repeat (1500) @(posedge clk);
        ready_expected = -1;
        ready_percent = 80;
      end
    join
    send_marker(1'b0);
    drain();

    // two stored lines, the first held up by the hit bus
    ready_percent = 0;
    send_line(3, 1'b1, 16'hFFFF, hits);
    first_start = starts;
    fork
      send_line(4, 1'b1, 16'h1234, hits);
      begin
        wait (starts == first_start + 1);
        expect_ready(0, "two lines stored");
        repeat (1200) @(posedge clk);
        ready_expected = -1;
        ready_percent = 100;
      end
    join
    send_marker(1'b1);
    drain();

    // a dropped line, lines without hits, a cell value of zero
    ready_percent = 50;
    send_line(5, 1'b0, 16'h4321, hits, 1'b1, 10);
    send_line(6, 1'b0, 16'h8001, quiet);
    send_line(7, 1'b0, 16'h0000, hits);
    send_marker(1'b0);
    send_line(0, 1'b1, 16'h3C3C, leading, 1'b0, 5);
    send_line(1, 1'b1, 16'h0101, line_config(8'h01, 8'h0F, 8'h00));
    send_marker(1'b1);
    drain();
  endtask

  // BIST run twice, with a reset after each as the top gives it, and lines between
  task automatic run_bist();
    int waited;
    @(negedge clk);
    bist_mode = 1'b1;
    in_bist = 1'b1;
    repeat (10) @(negedge clk);
    bist_run = 1'b1;
    waited = 0;
    while (waited < BIST_LIMIT && bist_done !== 1'b1) begin
      @(posedge clk);
      waited++;
    end
    if (bist_done !== 1'b1)
      fail($sformatf("bist_done still low %0d cycles after bist_run", BIST_LIMIT));
    repeat (20) begin
      @(posedge clk);
      if (bist_done !== 1'b1 || bist_fail !== 4'b0000)
        fail($sformatf("bist_done %b bist_fail %b while bist_run is high after a fault-free March", bist_done,
                       bist_fail));
    end
    @(negedge clk);
    bist_run = 1'b0;
    repeat (STATUS_LATENCY) @(posedge clk);
    if (bist_done !== 1'b0)
      fail("bist_done still high after bist_run fell");
    @(negedge clk);
    bist_mode = 1'b0;
    in_bist = 1'b0;
    reset_pulse();
    wait_idle(10, "after the reset that follows BIST");
  endtask

  task automatic test_bist();
    start_up();
    ready_percent = 90;
    send_line(0, 1'b0, 16'hC0DE, line_config(8'h0C, 8'h30, 8'h30));
    send_marker(1'b0);
    drain();
    run_bist();
    send_line(0, 1'b1, 16'h5A5A, line_config(8'h0C, 8'h30, 8'h30), 1'b0, 20);
    send_marker(1'b1);
    drain();
    run_bist();
    send_line(1, 1'b0, 16'h00FF, line_config(8'h0E, 8'h08, 8'h30));
    send_marker(1'b0);
    drain();
  endtask

  // Clock-gate checks. Every bank gate of the partition carries a monitor, and each gate's pulses
  // over the run are compared with a count of the events that load its bank, taken where the
  // bench can see them without the gate's own enable. A gate stuck open fails here even where
  // its bank's extra loads change no output. They reach inside dut, so they are compiled only
  // where the monitor's file comes first and defines CLOCK_GATE_CHECKS (make partition-bench):
  // sign-off also runs this bench, alone and on RTL that its mutant check rewrites.
`ifdef CLOCK_GATE_CHECKS
  import clock_gate_monitor_pkg::*;

  bind clock_gate clock_gate_monitor u_gate_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  localparam int GATES = 57;
  localparam int LANES = 4;
  localparam int FIFO_ENTRIES = 7;
  localparam int MAX_PASSES = 9;

  // Bad inputs: +stuck_open=<gate> holds that gate's enable high for the whole run, and with
  // +stuck_open_at=cell the gate's output follows clk instead, as a cell whose latch never closes.
  // Such a run goes on past the twelfth error, so that the counts are compared even where the
  // records change.
  int stuck_open_gates = 0;
  int stuck_open_forced = 0;

  function automatic bit stuck_open(string gate);
    string name;
    stuck_open_gates++;
    if (!$value$plusargs("stuck_open=%s", name) || name != gate)
      return 1'b0;
    stuck_open_forced++;
    run_to_end = 1'b1;
    $display("STUCK OPEN %s", gate);
    return 1'b1;
  endfunction

  function automatic bit stuck_cell();
    string place;
    return $value$plusargs("stuck_open_at=%s", place) && place == "cell";
  endfunction

`define STUCK_OPEN(GATE, NAME) \
    if (stuck_open(NAME)) begin \
      if (stuck_cell()) \
        force dut.GATE.gated_clk = clk; \
      else \
        force dut.GATE.enable = 1'b1; \
    end

  initial begin
    `STUCK_OPEN(u_line_buffer.u_cg_din, "u_line_buffer.u_cg_din")
    `STUCK_OPEN(u_window.u_cg_shift, "u_window.u_cg_shift")
    `STUCK_OPEN(u_window.u_cg_centre, "u_window.u_cg_centre")
    `STUCK_OPEN(u_window.u_cg_cut, "u_window.u_cg_cut")
    `STUCK_OPEN(u_vi.u_cg_leave, "u_vi.u_cg_leave")
    `STUCK_OPEN(u_vi.u_cg_cell, "u_vi.u_cg_cell")
    `STUCK_OPEN(u_vi.u_cg_square, "u_vi.u_cg_square")
    `STUCK_OPEN(u_vi.u_cg_sums, "u_vi.u_cg_sums")
    `STUCK_OPEN(u_vi.u_cg_sum_operand, "u_vi.u_cg_sum_operand")
    `STUCK_OPEN(u_vi.u_cg_lead_squares, "u_vi.u_cg_lead_squares")
    `STUCK_OPEN(u_vi.u_cg_lag_squares, "u_vi.u_cg_lag_squares")
    `STUCK_OPEN(u_vi.u_cg_scaled, "u_vi.u_cg_scaled")
    `STUCK_OPEN(u_vi.u_cg_scaled_operand, "u_vi.u_cg_scaled_operand")
    `STUCK_OPEN(u_hit_fifo.u_cg_output, "u_hit_fifo.u_cg_output")
  end

  for (genvar b = 0; b < 2; b++) begin : g_stuck_buffer
    initial begin
      `STUCK_OPEN(u_line_buffer.g_meta[b].u_cg_meta, $sformatf("u_line_buffer.g_meta[%0d].u_cg_meta", b))
      `STUCK_OPEN(u_line_buffer.g_word[b].u_cg_word, $sformatf("u_line_buffer.g_word[%0d].u_cg_word", b))
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stuck_sram
    initial begin
      `STUCK_OPEN(u_line_buffer.g_addr[s].u_cg_addr, $sformatf("u_line_buffer.g_addr[%0d].u_cg_addr", s))
      `STUCK_OPEN(u_line_buffer.g_read[s].u_cg_read, $sformatf("u_line_buffer.g_read[%0d].u_cg_read", s))
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_stuck_lane
    initial begin
      `STUCK_OPEN(g_lane[l].u_lane.u_cg_seed, $sformatf("g_lane[%0d].u_lane.u_cg_seed", l))
      `STUCK_OPEN(g_lane[l].u_lane.u_cg_snapshot, $sformatf("g_lane[%0d].u_lane.u_cg_snapshot", l))
      `STUCK_OPEN(g_lane[l].u_lane.u_cg_pivot, $sformatf("g_lane[%0d].u_lane.u_cg_pivot", l))
      `STUCK_OPEN(g_lane[l].u_lane.u_cg_step, $sformatf("g_lane[%0d].u_lane.u_cg_step", l))
      `STUCK_OPEN(g_lane[l].u_lane.u_cg_count, $sformatf("g_lane[%0d].u_lane.u_cg_count", l))
      `STUCK_OPEN(g_lane[l].u_lane.u_cg_threshold, $sformatf("g_lane[%0d].u_lane.u_cg_threshold", l))
    end
  end

  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : g_stuck_store
    initial begin
      `STUCK_OPEN(u_hit_fifo.g_store[e].u_cg_store, $sformatf("u_hit_fifo.g_store[%0d].u_cg_store", e))
    end
  end

`undef STUCK_OPEN

  // SRAM pins. A read is MEN and REN on the port that BIST_EN selects, as the kit's model reads.
  logic [3:0] pin_read;
  logic [3:0] pin_line_read;
  logic [3:0] pin_access;
  logic [3:0] pin_write;
  logic [3:0] pin_first_write;

  for (genvar s = 0; s < 4; s++) begin : g_pins
    wire       bist_en  = dut.u_line_buffer.g_sram[s].u_sram.u_macro.A_BIST_EN;
    wire       men      = dut.u_line_buffer.g_sram[s].u_sram.u_macro.A_MEN;
    wire       wen      = dut.u_line_buffer.g_sram[s].u_sram.u_macro.A_WEN;
    wire       ren      = dut.u_line_buffer.g_sram[s].u_sram.u_macro.A_REN;
    wire [7:0] addr     = dut.u_line_buffer.g_sram[s].u_sram.u_macro.A_ADDR;
    wire       bist_men = dut.u_line_buffer.g_sram[s].u_sram.u_macro.A_BIST_MEN;
    wire       bist_ren = dut.u_line_buffer.g_sram[s].u_sram.u_macro.A_BIST_REN;

    assign pin_read[s]        = bist_en === 1'b1 ? (bist_men & bist_ren) === 1'b1 : (men & ren) === 1'b1;
    assign pin_line_read[s]   = bist_en === 1'b0 && (men & ren) === 1'b1;
    assign pin_access[s]      = men === 1'b1;
    assign pin_write[s]       = (men & wen) === 1'b1;
    assign pin_first_write[s] = (men & wen) === 1'b1 && addr === 8'd0;
  end

  // What the bench sees at one rising edge of clk, before the edge's updates
  typedef struct {
    bit       known;
    bit       reset;
    bit [3:0] read;
    bit [3:0] access;
    bit [3:0] write;
    bit [3:0] first_write;
    bit       line_read;
    bit       line_read_entry;
    bit       line_start;
    bit [3:0] timer;
    bit       write_valid;
    bit       hit_valid;
    bit       hit_ready;
    bit [LANES-1:0] lane_result;
  } gate_sample_t;

  gate_sample_t edge_samples [4];

  // Loads that each gate owes, up to the edge before the last
  longint reset_edges = 0;
  longint expect_read [4];
  longint expect_addr [4];
  longint expect_din = 0;
  longint expect_meta [2];
  longint expect_word [2];
  longint expect_shift = 0;
  longint expect_leave = 0;
  longint expect_cell = 0;
  longint expect_square = 0;
  longint expect_sums = 0;
  longint expect_sum_operand = 0;
  longint expect_lead_squares = 0;
  longint expect_lag_squares = 0;
  longint expect_scaled = 0;
  longint expect_scaled_operand = 0;
  longint expect_store [FIFO_ENTRIES];
  longint hit_transfers = 0;
  longint lane_results [LANES];
  int     line_reads = 0;
  int     model_stored = 0;
  int     model_tail = 0;

  initial begin
    expect_read = '{default: 0};
    expect_addr = '{default: 0};
    expect_meta = '{default: 0};
    expect_word = '{default: 0};
    expect_store = '{default: 0};
    lane_results = '{default: 0};
  end

  // Each edge settles the edge before it, whose loads some banks only show one edge later
  always @(posedge clk) begin
    gate_sample_t now;

    now.known = !$isunknown(dut.core_rst_n);
    now.reset = dut.core_rst_n === 1'b0;
    now.read = pin_read;
    now.access = pin_access;
    now.write = pin_write;
    now.first_write = pin_first_write;
    now.line_read = pin_line_read != 4'd0;
    now.line_start = line_valid === 1'b1 && line_ready === 1'b1 && line_first === 1'b1;
    now.timer = dut.timer;
    now.write_valid = dut.write_valid === 1'b1;
    now.hit_valid = hit_valid === 1'b1;
    now.hit_ready = hit_ready === 1'b1;
    for (int l = 0; l < LANES; l++)
      now.lane_result[l] = dut.lane_valid[l] === 1'b1;
    if (now.reset)
      line_reads = 0;
    now.line_read_entry = line_reads[0];
    if (now.line_read)
      line_reads++;
    edge_samples = '{now, edge_samples[0], edge_samples[1], edge_samples[2]};
    if (edge_samples[1].known)
      settle_edge();
  end

  function automatic void settle_edge();
    gate_sample_t now;
    gate_sample_t previous;
    gate_sample_t older;
    gate_sample_t oldest;
    int t;

    now = edge_samples[0];
    previous = edge_samples[1];
    older = edge_samples[2];
    oldest = edge_samples[3];

    // every gate is open while the core reset is asserted
    if (previous.reset)
      reset_edges++;

    // line buffer, from the SRAM pins: a read loads the read register at the next edge, an access
    // at the pins was loaded into the address and data registers at the edge before, and a read
    // reaches the word store two edges after it, into entries in turn
    for (int s = 0; s < 4; s++) begin
      expect_read[s] += previous.reset || older.read[s];
      expect_addr[s] += previous.reset || now.access[s];
    end
    expect_din += previous.reset || now.write != 4'd0;
    for (int b = 0; b < 2; b++) begin
      expect_meta[b] += previous.reset || (previous.line_start && now.first_write[2 * b]);
      expect_word[b] += previous.reset || (oldest.line_read && oldest.line_read_entry == 1'(b));
    end

    // Window and variability unit, from the step timer register. The timer restarts at 0 only on
    // an advance, and its value in a cycle selects the unit's banks for the edge that ends it.
    t = previous.timer;
    expect_shift += previous.reset || now.timer == 4'd0;
    expect_leave += previous.reset || now.timer == 4'd0;
    expect_cell += previous.reset || now.timer == 4'd0 || t <= 2;
    expect_square += previous.reset || t <= 3;
    expect_sums += previous.reset || t == 0;
    expect_sum_operand += previous.reset || t <= 1;
    expect_lead_squares += previous.reset || t == 0 || t == 3;
    expect_lag_squares += previous.reset || t == 1 || t == 2;
    expect_scaled += previous.reset || t == 0 || t == 2 || t == 3;
    expect_scaled_operand += previous.reset || (t >= 1 && t <= 3);

    // Hit FIFO: records written into it and taken from the hit bus, through a model of its order.
    // A record goes straight to the output register when that is free and nothing is stored.
    if (previous.reset) begin
      model_stored = 0;
      model_tail = 0;
      foreach (expect_store[e])
        expect_store[e]++;
    end else begin
      bit output_free;
      bit load_output;
      bit store_write;
      output_free = !previous.hit_valid || previous.hit_ready;
      load_output = output_free && model_stored != 0;
      store_write = previous.write_valid && !(output_free && model_stored == 0);
      if (store_write) begin
        expect_store[model_tail]++;
        model_tail = model_tail == FIFO_ENTRIES - 1 ? 0 : model_tail + 1;
      end
      model_stored += int'(store_write) - int'(load_output);
      hit_transfers += previous.hit_valid && previous.hit_ready;
    end

    // lane results
    for (int l = 0; l < LANES; l++)
      lane_results[l] += previous.lane_result[l];
  endfunction

  // Gate report and checks, after the last edge has settled
  string dut_path;

  initial dut_path = $sformatf("%m.dut");

  string gate_source [string];
  longint gate_expect [string];

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic void expect_gate(string gate, longint loads, string source);
    gate_expect[gate] = loads;
    gate_source[gate] = source;
  endfunction

  function automatic longint monitor_count(string gate, bit edges);
    int index;
    index = find_gate({dut_path, ".", gate});
    if (index < 0) begin
      fail($sformatf("no monitor on clock gate %s", gate));
      return 0;
    end
    return edges ? gate_edges[index] : gate_pulses[index];
  endfunction

  task automatic check_clock_gates();
    longint results_total;
    string lane;
    string miss [$];

    @(posedge clk);
    #(0.25 * clk_period);

    // expected loads by gate
    for (int s = 0; s < 4; s++) begin
      expect_gate($sformatf("u_line_buffer.g_read[%0d].u_cg_read", s), expect_read[s], "SRAM reads at the pins");
      expect_gate($sformatf("u_line_buffer.g_addr[%0d].u_cg_addr", s), expect_addr[s], "SRAM accesses at the pins");
    end
    expect_gate("u_line_buffer.u_cg_din", expect_din, "SRAM writes at the pins");
    for (int b = 0; b < 2; b++) begin
      expect_gate($sformatf("u_line_buffer.g_meta[%0d].u_cg_meta", b), expect_meta[b],
                  $sformatf("line starts into buffer %0d", b));
      expect_gate($sformatf("u_line_buffer.g_word[%0d].u_cg_word", b), expect_word[b],
                  "line-buffer reads at the pins");
    end
    expect_gate("u_window.u_cg_shift", expect_shift, "advances by the step timer");
    expect_gate("u_window.u_cg_centre", reset_edges + lines_whole, "whole lines on the line bus");
    expect_gate("u_window.u_cg_cut", reset_edges + lines_whole, "whole lines on the line bus");
    expect_gate("u_vi.u_cg_leave", expect_leave, "advances by the step timer");
    expect_gate("u_vi.u_cg_cell", expect_cell, "the step timer's schedule");
    expect_gate("u_vi.u_cg_square", expect_square, "the step timer's schedule");
    expect_gate("u_vi.u_cg_sums", expect_sums, "the step timer's schedule");
    expect_gate("u_vi.u_cg_sum_operand", expect_sum_operand, "the step timer's schedule");
    expect_gate("u_vi.u_cg_lead_squares", expect_lead_squares, "the step timer's schedule");
    expect_gate("u_vi.u_cg_lag_squares", expect_lag_squares, "the step timer's schedule");
    expect_gate("u_vi.u_cg_scaled", expect_scaled, "the step timer's schedule");
    expect_gate("u_vi.u_cg_scaled_operand", expect_scaled_operand, "the step timer's schedule");
    expect_gate("u_hit_fifo.u_cg_output", reset_edges + hit_transfers, "transfers on the hit bus");
    for (int e = 0; e < FIFO_ENTRIES; e++)
      expect_gate($sformatf("u_hit_fifo.g_store[%0d].u_cg_store", e), expect_store[e], "a model of the FIFO");

    // A search pass is one compare and one step cycle, and a lane waits with done set, so seed,
    // count and step share out every edge outside reset. Passes are not seen from outside.
    results_total = 0;
    for (int l = 0; l < LANES; l++) begin
      longint steps;
      longint counts;
      lane = $sformatf("g_lane[%0d].u_lane", l);
      steps = monitor_count({lane, ".u_cg_step"}, 1'b0);
      counts = monitor_count({lane, ".u_cg_count"}, 1'b0);
      results_total += lane_results[l];
      expect_gate({lane, ".u_cg_snapshot"}, reset_edges + lane_results[l], "lane results");
      expect_gate({lane, ".u_cg_threshold"}, reset_edges + lane_results[l], "lane results");
      expect_gate({lane, ".u_cg_pivot"}, lane_results[l] + steps, "lane results and step pulses");
      expect_gate({lane, ".u_cg_step"}, counts, "count pulses");
      expect_gate({lane, ".u_cg_count"}, steps, "step pulses");
      expect_gate({lane, ".u_cg_seed"}, monitor_count({lane, ".u_cg_seed"}, 1'b1) + 2 * reset_edges - steps - counts,
                  "clock edges less count and step pulses");
      if (steps - reset_edges < lane_results[l] || steps - reset_edges > MAX_PASSES * lane_results[l])
        miss.push_back($sformatf("lane %0d made %0d passes for %0d results, not 1 to %0d each", l,
                                 steps - reset_edges, lane_results[l], MAX_PASSES));
    end
    if (results_total != 1024 * lines_whole)
      miss.push_back($sformatf("lanes gave %0d results for %0d whole lines", results_total, lines_whole));

    // one line a gate
    if (gate_path.size() != GATES)
      miss.push_back($sformatf("%0d clock gates monitored, the partition has %0d", gate_path.size(), GATES));
    if (stuck_open_gates != GATES)
      miss.push_back($sformatf("%0d gates can be held open by +stuck_open, the partition has %0d", stuck_open_gates,
                               GATES));
    foreach (gate_path[i]) begin
      string gate;
      string verdict;
      if (gate_path[i].len() <= dut_path.len() + 1 || gate_path[i].substr(0, dut_path.len()) != {dut_path, "."}) begin
        miss.push_back($sformatf("clock gate %s outside the partition", gate_path[i]));
        continue;
      end
      gate = gate_path[i].substr(dut_path.len() + 1, gate_path[i].len() - 1);
      verdict = "";
      if (gate_mismatches[i] != 0 || gate_enabled[i] != gate_pulses[i]) begin
        verdict = "MONITOR ";
        miss.push_back($sformatf("clock gate %s gave %0d pulses for %0d enabled edges, %0d cycles off from %0t", gate,
                                 gate_pulses[i], gate_enabled[i], gate_mismatches[i], gate_first_mismatch[i]));
      end
      if (!gate_expect.exists(gate)) begin
        verdict = {verdict, "UNCHECKED"};
        miss.push_back($sformatf("clock gate %s has no count to compare", gate));
      end else if (gate_expect[gate] != gate_pulses[i]) begin
        verdict = {verdict, "COUNT"};
        miss.push_back($sformatf("clock gate %s pulsed %0d times against %0d from %s", gate, gate_pulses[i],
                                 gate_expect[gate], gate_source[gate]));
      end
      if (gate_unknown[i] != 0) begin
        verdict = {verdict, "UNKNOWN"};
        miss.push_back($sformatf("clock gate %s had an unknown enable at %0d edges", gate, gate_unknown[i]));
      end
      $display("GATE %s pulses %6d / cycles %6d = %6.2f%%  enabled %6d  expected %6d from %s  %s", padded(gate, 38),
               gate_pulses[i], gate_edges[i], gate_edges[i] == 0 ? 0.0 : 100.0 * real'(gate_pulses[i]) / real'(gate_edges[i]),
               gate_enabled[i], gate_expect.exists(gate) ? gate_expect[gate] : 0,
               gate_expect.exists(gate) ? gate_source[gate] : "nothing", verdict == "" ? "ok" : verdict);
    end
    if ($test$plusargs("stuck_open") && stuck_open_forced != 1)
      miss.push_back("+stuck_open names no clock gate of the partition");
    foreach (miss[i]) begin
      errors++;
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, miss[i]);
    end
  endtask
`endif

  // Run selection and watchdog
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #(1000.0 * 1000.0);
        fail($sformatf("watchdog: test %s still running after 1000 us", test_name));
        finish_run();
      end
    join_none

    case (test_name)
      "bus": test_bus();
      "bist": test_bist();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
