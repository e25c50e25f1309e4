// Ring reset bench: configuration updates on the first ring_clk edges after a ring reset
`timescale 1ns/1ps

module ring_reset_tb;

  // Configuration word, in ring bit order
  typedef struct packed {
    logic [3:0] seed_span;
    logic [7:0] mr_limit;
    logic [7:0] vi_limit;
    logic [7:0] scale;
    logic [3:0] rank_half;
    logic [4:0] rank_full;
  } cfg_t;

  typedef logic [47:0] record_q [$];

  localparam cfg_t CFG_DEFAULT = {4'd6, 8'h30, 8'h30, 8'h50, 4'd9, 5'd18};
  localparam cfg_t CFG_HIGH_SCALE = {4'd6, 8'h30, 8'h30, 8'hFF, 4'd9, 5'd18};

  // The ring register's reset value, which an update on the first edges loads. Its scale of 0
  // makes every nonzero cell a hit.
  localparam cfg_t CFG_ZERO = '0;

  localparam longint RING_HALF_PS = 10000;
  localparam real RING_LAUNCH = 2.0;
  localparam real TCK_PERIOD = 40.0;

  // Core cycles: the frame follows the update edge by FRAME_DELAY, a commit must follow it within
  // COMMIT_LIMIT, and a frame's end record must arrive within RECORD_LIMIT
  localparam int FRAME_DELAY = 20;
  localparam int COMMIT_LIMIT = 16;
  localparam int LOAD_LIMIT = 40;
  localparam int RECORD_LIMIT = 30000;
  localparam int READY_LIMIT = 1000;

  // After a ring reset that outlasts a core reset by up to 155 core cycles, mag_tready rises this
  // many core cycles after the core's release
  localparam int READY_REPEAT_EARLIEST = 258;
  localparam int READY_REPEAT_LATEST = 360;

  localparam int SCENARIOS = 3;

  // Clocks, resets and ports
  real clk_period = 5.714;
  longint clk_half_ps = 2857;
  longint clk_first_ps = 2857;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;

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

  // Rising clk edges fall on odd picoseconds and every ring_clk edge on an even one, so no ring
  // edge meets a core edge and the phases below are exact
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half_ps = longint'(clk_period * 500.0);
    clk_first_ps = clk_half_ps | 1;
    #(clk_first_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_half_ps / 1000.0);
      clk = 1'b0;
      #(clk_half_ps / 1000.0);
    end
  end

  // A low phase of ring_clk is stretched by ring_stretch_ps to set the phase of the next edges
  longint ring_stretch_ps = 0;

  initial begin
    #13.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS / 1000.0);
      ring_clk = 1'b0;
      #((RING_HALF_PS + ring_stretch_ps) / 1000.0);
      ring_stretch_ps = 0;
    end
  end

  initial begin
    #7.9;
    forever #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Time from the last rising clk edge at or before t
  function automatic longint clk_phase_ps(longint t);
    longint period;
    period = 2 * clk_half_ps;
    return ((t - clk_first_ps) % period + period) % period;
  endfunction

  // Run state and error reporting
  string scenario = "start_up";
  longint cycle = 0;
  int errors = 0;
  int bench_errors = 0;
  int printed = 0;
  int scenarios_run = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < 60)
      $display("ERROR %s: %s (cycle %0d, %0t)", scenario, message, cycle, $realtime);
    printed++;
  endfunction

  function automatic void bench_fail(string message);
    bench_errors++;
    if (printed < 60)
      $display("ERROR bench: %s, in %s (cycle %0d, %0t)", message, scenario, cycle, $realtime);
    printed++;
  endfunction

  function automatic string show(logic [47:0] record);
    if (record[47])
      return $sformatf("end{parity %0d flags 45..42=%b lines %0d zero %0h hits %0d}",
                       record[46], record[45:42], record[41:33], record[32:19], record[18:0]);
    return $sformatf("hit{parity %0d line %0d cell %0d window %0d magnitude %0d stat %0d}",
                     record[46], record[45:38], record[37:28], record[27:26], record[25:10], record[9:0]);
  endfunction

  // Commits in the core, read at the configuration register's enable, and the detection stream
  int commits = 0;
  cfg_t committed_word = CFG_DEFAULT;
  longint commit_cycle = 0;
  record_q records_seen;
  int end_records [2] = '{0, 0};

  always @(posedge clk) begin
    cycle++;
    if (u_dut.u_config_ring.commit === 1'b1) begin
      commits++;
      committed_word = u_dut.u_config_ring.staged_q;
      commit_cycle = cycle;
    end
    if (rst_n === 1'b1 && det_tvalid === 1'b1 && det_tready === 1'b1) begin
      if ($isunknown(det_tdata) || $isunknown(det_tlast))
        fail($sformatf("det_tdata %h or det_tlast %b unknown while valid", det_tdata, det_tlast));
      else if (det_tlast !== det_tdata[47])
        fail($sformatf("det_tlast %b with %s", det_tlast, show(det_tdata)));
      records_seen.push_back(det_tdata);
      if (det_tdata[47] === 1'b1)
        end_records[det_tdata[46]]++;
    end
  end

  // Frames, by the parity that the core gives them
  bit next_parity = 1'b0;
  bit frame_dangling = 1'b0;
  bit dangling_parity = 1'b0;

  // The source drives on the falling edge with blocking assignments
  task automatic send_beat(logic [31:0] data, logic last, logic user);
    if (clk)
      @(negedge clk);
    mag_tvalid = 1'b1;
    mag_tdata = data;
    mag_tlast = last;
    mag_tuser = user;
    do
      @(posedge clk);
    while (!(rst_n === 1'b1 && mag_tready === 1'b1));
    @(negedge clk);
    mag_tvalid = 1'b0;
    mag_tlast = 1'b0;
    mag_tuser = 1'b0;
  endtask

  // Line contents: a background of 1,000 to 1,370 with a spike of 8,000 every 32 cells. The
  // high-scale word gives no hit, the default word one a spike, and the zero word all 1,024.
  logic [15:0] line_cells [1024];

  initial
    foreach (line_cells[c])
      line_cells[c] = c % 32 == 16 ? 16'd8000 : 16'(1000 + 37 * (c % 11));

  // Records of the line under one word, as the specification's Function section gives them
  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic record_q line_records(cfg_t cfg, bit parity);
    record_q records;
    for (int c = 0; c < 1024; c++) begin
      longint sum_lag;
      longint sum_lead;
      longint squares_lag;
      longint squares_lead;
      bit lag_variable;
      bit lead_variable;
      logic [1:0] window;
      int unsigned chosen [$];
      int rank;
      int unsigned statistic;

      sum_lag = 0;
      sum_lead = 0;
      squares_lag = 0;
      squares_lead = 0;
      for (int i = 3; i <= 14; i++) begin
        if (c - i >= 0) begin
          sum_lag += longint'(line_cells[c - i]);
          squares_lag += longint'(line_cells[c - i]) * line_cells[c - i];
        end
        if (c + i <= 1023) begin
          sum_lead += longint'(line_cells[c + i]);
          squares_lead += longint'(line_cells[c + i]) * line_cells[c + i];
        end
      end
      lag_variable = 192 * squares_lag > longint'(cfg.vi_limit) * sum_lag * sum_lag;
      lead_variable = 192 * squares_lead > longint'(cfg.vi_limit) * sum_lead * sum_lead;

      if (c < 14)
        window = 2'd1;
      else if (c > 1009)
        window = 2'd2;
      else if (lag_variable != lead_variable)
        window = lag_variable ? 2'd1 : 2'd2;
      else if (lag_variable)
        window = 2'd0;
      else if (16 * (sum_lead > sum_lag ? sum_lead : sum_lag)
               > longint'(cfg.mr_limit) * (sum_lead > sum_lag ? sum_lag : sum_lead))
        window = sum_lead >= sum_lag ? 2'd1 : 2'd2;
      else
        window = 2'd0;

      for (int i = 3; i <= 14; i++) begin
        if (window != 2'd1)
          chosen.push_back(32'(line_cells[c - i]));
        if (window != 2'd2)
          chosen.push_back(32'(line_cells[c + i]));
      end
      chosen.sort();
      rank = window == 2'd0 ? clamp(int'(cfg.rank_full), 1, 24) : clamp(int'(cfg.rank_half), 1, 12);
      statistic = chosen[rank - 1];

      if (16 * longint'(line_cells[c]) > longint'(statistic) * cfg.scale)
        records.push_back({1'b0, parity, 8'd0, c[9:0], window, line_cells[c], statistic[15:6]});
    end
    return records;
  endfunction

  // One frame of one line, then the mag_tuser beat of the next frame, which ends it early
  bit frame_parity = 1'b0;

  task automatic send_frame();
    frame_parity = next_parity;
    for (int j = 0; j < 512; j++)
      send_beat({line_cells[2 * j + 1], line_cells[2 * j]}, j == 511, j == 0);
    send_beat({line_cells[1], line_cells[0]}, 1'b0, 1'b1);
    next_parity = frame_parity;
    dangling_parity = !frame_parity;
  endtask

  function automatic string word_name(cfg_t cfg);
    if (cfg === CFG_ZERO)
      return "the zero word";
    if (cfg === CFG_HIGH_SCALE)
      return "the high-scale word";
    if (cfg === CFG_DEFAULT)
      return "the default word";
    return $sformatf("word %h", cfg);
  endfunction

  // Judges the frame just sent against the word it must run on. The records are the end record of
  // a frame left open by the last try, which ends with no line, then the frame's hits in cell order
  // and its end record. `matched` is set when the frame ran on `expected`.
  task automatic judge_frame(string what, cfg_t expected, output int hits, output bit matched);
    record_q wanted;
    record_q got;
    cfg_t candidates [3];
    bit frame_closed;
    bit dangling_closed;
    string outcome;

    for (int i = 0; i < RECORD_LIMIT && end_records[frame_parity] == 0; i++)
      @(posedge clk);
    #0.1;
    if (end_records[frame_parity] == 0)
      fail($sformatf("%s: no end record of the frame within %0d cycles", what, RECORD_LIMIT));

    frame_closed = 1'b0;
    dangling_closed = 1'b0;
    foreach (records_seen[r]) begin
      logic [47:0] record;
      record = records_seen[r];
      if (!record[47] && record[46] == frame_parity && !frame_closed)
        got.push_back(record);
      else if (record[47] && record[46] == frame_parity && !frame_closed) begin
        frame_closed = 1'b1;
        if (record[45:42] !== 4'b0010 || record[41:33] != 9'd1 || record[32:19] !== '0
            || record[18:0] != 19'(got.size()))
          fail($sformatf("%s: %s after %0d hit records, expected flag 43 alone, 1 line and the same hit count",
                         what, show(record), got.size()));
      end else if (record[47] && frame_dangling && !dangling_closed && record[46] == dangling_parity) begin
        dangling_closed = 1'b1;
        if (record[45:42] !== 4'b0010 || record[41:33] != 9'd0 || record[18:0] != 19'd0 || record[32:19] !== '0)
          fail($sformatf("%s: %s for the frame left open by the last try, expected flag 43, no line and no hit",
                         what, show(record)));
      end else
        fail($sformatf("%s: unexpected record %s", what, show(record)));
    end
    if (frame_dangling && !dangling_closed)
      fail($sformatf("%s: no end record of the frame left open by the last try", what));
    records_seen.delete();
    end_records = '{0, 0};
    frame_dangling = 1'b1;
    hits = got.size();

    // Which word the records fit
    candidates = '{expected, CFG_HIGH_SCALE, CFG_DEFAULT};
    outcome = "";
    foreach (candidates[i]) begin
      wanted = line_records(candidates[i], frame_parity);
      if (wanted.size() != got.size())
        continue;
      outcome = word_name(candidates[i]);
      foreach (wanted[r])
        if (wanted[r] !== got[r])
          outcome = "";
      if (outcome != "")
        break;
    end
    wanted = line_records(expected, frame_parity);
    matched = outcome == word_name(expected);
    if (!matched) begin
      string first;
      first = "";
      foreach (got[r])
        if (first == "" && (r >= wanted.size() || got[r] !== wanted[r]))
          first = $sformatf(", first differing %s", show(got[r]));
      fail($sformatf("%s: the frame gave %0d hit records, %0d expected with %s; the records fit %s%s", what,
                     got.size(), wanted.size(), word_name(expected), outcome == "" ? "no candidate word" : outcome,
                     first));
    end
  endtask

  // Register ring host. Inputs change 2 ns after a rising ring_clk edge.
  task automatic ring_launch_point();
    @(posedge ring_clk);
    #(RING_LAUNCH);
  endtask

  int updates_sent = 0;

  task automatic ring_load(cfg_t cfg);
    logic [39:0] word;
    word = {3'b000, cfg};
    ring_launch_point();
    for (int i = 0; i < 40; i++) begin
      ring_in = word[i];
      ring_launch_point();
    end
    ring_in = 1'b0;
    ring_update = 1'b1;
    ring_launch_point();
    ring_update = 1'b0;
    updates_sent++;
  endtask

  // A load that the core must commit. `toggle` 0 or 1 loads again until the update toggle holds
  // that value, so that a ring reset that follows meets either value of it.
  task automatic load_committed(cfg_t cfg, int toggle = -1);
    for (int attempt = 0; attempt < 2; attempt++) begin
      int commits_before;
      commits_before = commits;
      ring_load(cfg);
      for (int i = 0; i < LOAD_LIMIT && commits == commits_before; i++)
        @(posedge clk);
      #0.1;
      if (commits != commits_before + 1 || committed_word !== cfg)
        fail($sformatf("a load of %s gave %0d commits within %0d cycles, the last of %s", word_name(cfg),
                       commits - commits_before, LOAD_LIMIT, word_name(committed_word)));
      if (toggle < 0 || u_dut.u_config_ring.update_toggle_q === 1'(toggle))
        break;
    end
    if (toggle >= 0 && u_dut.u_config_ring.update_toggle_q !== 1'(toggle))
      bench_fail($sformatf("the update toggle is %b after two loads, %0d wanted", u_dut.u_config_ring.update_toggle_q,
                           toggle));
  endtask

  // Ring reset and release. The reset is asserted 2 ns after an edge and holds 2 + `extra_edges`
  // edges, then two more. The low phase before those two is stretched so that the first rising
  // edge after the release falls `phase_ps` after a rising clk edge. The release comes
  // `release_ns` after the last edge in the reset, and ring_update is high on rising edge
  // `update_edge` after the release only (0: never). The core cycles of the release and of the
  // update edge (edge 5 without an update) are returned.
  task automatic ring_reset_update(real release_ns, longint phase_ps, int extra_edges, int update_edge,
                                   output longint release_cycle, output longint update_cycle);
    longint period;
    longint first_edge_ps;
    longint stretch;
    realtime asserted_at;
    int last_edge;

    period = 2 * clk_half_ps;
    ring_launch_point();
    ring_in = 1'b0;
    ring_update = 1'b0;
    ring_rst_n = 1'b0;
    asserted_at = $realtime;
    repeat (2 + extra_edges)
      @(posedge ring_clk);
    #(RING_LAUNCH);

    // stretch the coming low phase
    first_edge_ps = now_ps() - 2000 + 3 * 2 * RING_HALF_PS;
    stretch = ((phase_ps - clk_phase_ps(first_edge_ps)) % period + period) % period;
    ring_stretch_ps = stretch;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(release_ns);
    ring_rst_n = 1'b1;
    release_cycle = cycle;
    if ($realtime - asserted_at < 80.0)
      bench_fail($sformatf("ring reset of %0.3f ns, under 4 ring_clk cycles", $realtime - asserted_at));

    last_edge = update_edge > 0 ? update_edge : 5;
    for (int n = 1; n <= last_edge; n++) begin
      @(posedge ring_clk);
      if (n == 1 && clk_phase_ps(now_ps()) != phase_ps)
        bench_fail($sformatf("first ring_clk edge after the release %0d ps after clk, %0d ps planned",
                             clk_phase_ps(now_ps()), phase_ps));
      if (n == last_edge)
        update_cycle = cycle;
      #(RING_LAUNCH);
      ring_update = n + 1 == update_edge;
    end
    ring_update = 1'b0;
    if (update_edge > 0)
      updates_sent++;
  endtask

  task automatic core_reset_pulse(output longint release_cycle);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(8.0 * clk_period + 0.4 * clk_period);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  function automatic void core_reset_seen();
    records_seen.delete();
    end_records = '{0, 0};
    next_parity = 1'b0;
    frame_dangling = 1'b0;
  endfunction

  always @(negedge rst_n)
    core_reset_seen();

  task automatic wait_ready(longint from, int limit, string what, output int took);
    while (mag_tready !== 1'b1 && cycle - from < longint'(limit))
      @(posedge clk);
    took = int'(cycle - from);
    if (mag_tready !== 1'b1)
      fail($sformatf("%s: mag_tready still low %0d cycles on", what, limit));
  endtask

  // Start-up: every reset held, then the core fetches the default shadow
  task automatic start_up();
    int took;
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    fork
      begin
        repeat (20) @(posedge clk);
        #1.1;
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge ring_clk);
        #3.0;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge tap_tck);
        #5.0;
        tap_trst_n = 1'b1;
      end
    join
    wait_ready(cycle, 4000, "start-up", took);
    if (committed_word !== CFG_DEFAULT)
      fail($sformatf("start-up committed %s, not the default word", word_name(committed_word)));
  endtask

  // Sweep figures
  int tries = 0;
  int committed = 0;
  int missed = 0;
  int edge_tries [6];
  int edge_committed [6];
  int edge_missed [6];
  int alone_tries = 0;
  int alone_changed = 0;
  int core_tries = 0;
  int core_committed = 0;
  int core_missed = 0;

  // Clock phases of the first edge after a release, odd picoseconds at 1/8, 3/8, 5/8 and 7/8 of
  // the core period
  function automatic longint sweep_phase(int index);
    return ((2 * index + 1) * 2 * clk_half_ps / 8) | 1;
  endfunction

  function automatic string try_name(int update_edge, real release_ns, longint phase_ps, int toggle);
    return $sformatf("edge %0d, release %0.1f ns after a ring_clk edge, first edge %0d ps after clk, toggle %0d before",
                     update_edge, release_ns, phase_ps, toggle);
  endfunction

  // A ring reset, an update of the zero word on `update_edge`, and a frame FRAME_DELAY core cycles
  // after it, which must run on the zero word
  task automatic update_try(int update_edge, real release_ns, longint phase_ps, int toggle);
    longint release_cycle;
    longint update_cycle;
    int commits_before;
    int hits;
    bit matched;
    string name;

    name = try_name(update_edge, release_ns, phase_ps, toggle);
    load_committed(CFG_HIGH_SCALE, toggle);
    commits_before = commits;
    ring_reset_update(release_ns, phase_ps, 0, update_edge, release_cycle, update_cycle);
    repeat (FRAME_DELAY) @(posedge clk);
    if (commits == commits_before || committed_word !== CFG_ZERO)
      fail($sformatf("%s: %0d commits by %0d core cycles after the update edge, the last of %s", name,
                     commits - commits_before, FRAME_DELAY, word_name(committed_word)));
    else if (commit_cycle - update_cycle > longint'(COMMIT_LIMIT))
      fail($sformatf("%s: committed %0d core cycles after the update edge, over %0d", name,
                     commit_cycle - update_cycle, COMMIT_LIMIT));
    send_frame();
    judge_frame(name, CFG_ZERO, hits, matched);
    if (commits - commits_before > 1)
      fail($sformatf("%s: %0d commits by the frame's end record, 1 expected", name, commits - commits_before));
    tries++;
    edge_tries[update_edge]++;
    if (matched) begin
      committed++;
      edge_committed[update_edge]++;
    end else begin
      missed++;
      edge_missed[update_edge]++;
    end
    $display("try update_after_ring_reset %s: %0d hit records, commits %0d%s", name, hits, commits - commits_before,
             commits > commits_before ? $sformatf(" (last %0d core cycles after the update edge)", commit_cycle - update_cycle)
                              : "");
  endtask

  task automatic scenario_update_after_ring_reset();
    real third_releases [2] = '{13.0, 16.0};
    real later_releases [2] = '{5.0, 15.0};
    int index;
    scenario = "update_after_ring_reset";
    index = 0;
    foreach (third_releases[r])
      for (int p = 0; p < 4; p++) begin
        update_try(3, third_releases[r], sweep_phase(p), index % 2);
        index++;
      end
    foreach (later_releases[r])
      for (int p = 0; p < 4; p++) begin
        update_try(4, later_releases[r], sweep_phase(p), index % 2);
        index++;
      end
    foreach (later_releases[r])
      for (int p = 0; p < 4; p += 2) begin
        update_try(5, later_releases[r], sweep_phase(p + r), index % 2);
        index++;
      end
    scenarios_run++;
  endtask

  // A ring reset with no update after it leaves the core's word as it was
  task automatic scenario_ring_reset_alone();
    real releases [2] = '{5.0, 15.0};
    int index;
    scenario = "ring_reset_alone";
    index = 0;
    foreach (releases[r])
      for (int p = 1; p < 4; p += 2) begin
        longint release_cycle;
        longint edge_cycle;
        int commits_before;
        int hits;
        bit matched;
        string name;
        name = $sformatf("release %0.1f ns after a ring_clk edge, first edge %0d ps after clk, toggle %0d before",
                         releases[r], sweep_phase(p), index % 2);
        load_committed(CFG_HIGH_SCALE, index % 2);
        commits_before = commits;
        ring_reset_update(releases[r], sweep_phase(p), 0, 0, release_cycle, edge_cycle);
        repeat (FRAME_DELAY) @(posedge clk);
        send_frame();
        judge_frame(name, CFG_HIGH_SCALE, hits, matched);
        if (commits != commits_before)
          fail($sformatf("%s: %0d commits from the ring reset to the frame's end record, the last of %s", name,
                         commits - commits_before, word_name(committed_word)));
        alone_tries++;
        if (!matched)
          alone_changed++;
        $display("try ring_reset_alone %s: %0d hit records, commits %0d", name, hits, commits - commits_before);
        index++;
      end
    scenarios_run++;
  endtask

  // A core reset alone, then core resets inside ring resets with an update of the zero word after
  // the ring's release. The core commits the shadow once, by its own request or on the update.
  task automatic scenario_core_reset_then_ring();
    longint release_cycle;
    int commits_before;
    int took;
    int hits;
    bit matched;
    int index;

    scenario = "core_reset_then_ring";
    load_committed(CFG_HIGH_SCALE);
    commits_before = commits;
    core_reset_pulse(release_cycle);
    wait_ready(release_cycle, READY_LIMIT, "core reset alone", took);
    if (took < 4 || took > 200)
      fail($sformatf("core reset alone: mag_tready rose %0d cycles after the release, outside 4 to 200", took));
    if (commits == commits_before || committed_word !== CFG_HIGH_SCALE)
      fail($sformatf("core reset alone: %0d commits by mag_tready, the last of %s, expected the shadow",
                     commits - commits_before, word_name(committed_word)));
    send_frame();
    judge_frame("core reset alone", CFG_HIGH_SCALE, hits, matched);
    if (commits - commits_before > 1)
      fail($sformatf("core reset alone: %0d commits by the frame's end record, the shadow once expected",
                     commits - commits_before));
    core_tries++;
    if (matched)
      core_committed++;
    else
      core_missed++;
    $display("try core_reset_then_ring core reset alone: ready %0d cycles after the release, %0d hit records, commits %0d",
             took, hits, commits - commits_before);

    index = 0;
    for (int update_edge = 3; update_edge <= 4; update_edge++)
      for (int p = 0; p < 4; p += 2) begin
        longint ring_release_cycle;
        longint update_cycle;
        real release_ns;
        string name;
        release_ns = update_edge == 3 ? 15.0 : 5.0;
        name = $sformatf("core reset in a ring reset, %s", try_name(update_edge, release_ns, sweep_phase(p + index % 2),
                                                                    index % 2));
        load_committed(CFG_HIGH_SCALE, index % 2);
        commits_before = commits;
        fork
          ring_reset_update(release_ns, sweep_phase(p + index % 2), 8, update_edge, ring_release_cycle, update_cycle);
          begin
            #30.0;
            core_reset_pulse(release_cycle);
          end
        join
        if (ring_release_cycle <= release_cycle || ring_release_cycle - release_cycle > 155)
          bench_fail($sformatf("%s: the ring reset ended %0d core cycles after the core reset, 1 to 155 planned", name,
                               ring_release_cycle - release_cycle));
        wait_ready(release_cycle, READY_LIMIT + int'(ring_release_cycle - release_cycle), name, took);
        if (commits == commits_before || committed_word !== CFG_ZERO)
          fail($sformatf("%s: %0d commits by mag_tready, the last of %s, expected the shadow", name,
                         commits - commits_before, word_name(committed_word)));

        // An update on the third edge always falls in the guard, where this core drops it, so the
        // word comes with the answer to the first repeated request
        if (update_edge == 3 && (took < READY_REPEAT_EARLIEST || took > READY_REPEAT_LATEST))
          fail($sformatf("%s: mag_tready rose %0d cycles after the core's release, outside %0d to %0d", name, took,
                         READY_REPEAT_EARLIEST, READY_REPEAT_LATEST));
        repeat (FRAME_DELAY) @(posedge clk);
        send_frame();
        judge_frame(name, CFG_ZERO, hits, matched);
        if (commits - commits_before > 1)
          fail($sformatf("%s: %0d commits by the frame's end record, the shadow once expected", name,
                         commits - commits_before));
        core_tries++;
        if (matched)
          core_committed++;
        else
          core_missed++;
        $display("try core_reset_then_ring %s: ready %0d cycles after the core's release, %0d hit records, commits %0d (last %0d core cycles after the update edge)",
                 name, took, hits, commits - commits_before, commit_cycle - update_cycle);
        index++;
      end
    scenarios_run++;
  endtask

  task automatic finish_run();
    $display("SUMMARY period_ns=%0.3f scenarios=%0d planned=%0d tries=%0d committed=%0d missed=%0d edge3_tries=%0d edge3_committed=%0d edge3_missed=%0d edge4_tries=%0d edge4_committed=%0d edge4_missed=%0d edge5_tries=%0d edge5_committed=%0d edge5_missed=%0d alone_tries=%0d alone_changed=%0d core_reset_tries=%0d core_reset_committed=%0d core_reset_missed=%0d updates=%0d commits=%0d errors=%0d bench_errors=%0d",
             clk_period, scenarios_run, SCENARIOS, tries, committed, missed, edge_tries[3], edge_committed[3],
             edge_missed[3], edge_tries[4], edge_committed[4], edge_missed[4], edge_tries[5], edge_committed[5],
             edge_missed[5], alone_tries, alone_changed, core_tries, core_committed, core_missed, updates_sent,
             commits, errors, bench_errors);
    if (errors == 0 && bench_errors == 0 && scenarios_run == SCENARIOS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real limit_us;
    limit_us = 6000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        bench_fail($sformatf("watchdog: still running after %0.0f us", limit_us));
        finish_run();
      end
    join_none

    start_up();
    scenario_update_after_ring_reset();
    scenario_ring_reset_alone();
    scenario_core_reset_then_ring();
    finish_run();
  end

endmodule
