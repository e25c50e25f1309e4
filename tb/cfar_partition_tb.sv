// Testbench of cfar_partition alone: line bus, hit bus, status and BIST (+test=bus or +test=bist)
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
  real clk_period = 6.4;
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
  int records_taken = 0;
  int tokens_taken = 0;

  task automatic finish_run();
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
    if (errors == 12) begin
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
              if (!receiving.drop)
                void'(push_line_records(receiving.index, receiving.parity, receiving.value, receiving.line_cfg));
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
