// Testbench of one selection lane against the model's lane cases
`timescale 1ns/1ps

module cfar_lane_tb;

  localparam int SLOT = 20;
  localparam int CASE_WORDS = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [11:0][15:0] lead_cells = '0;
  logic [11:0][15:0] lag_cells = '0;
  logic [15:0] cut_value = '0;
  logic [1:0] window = '0;
  logic [4:0] rank_full = 5'd1;
  logic [3:0] rank_half = 4'd1;
  logic [7:0] scale = 8'h10;
  logic [3:0] seed_span = '0;
  logic [7:0] line_index = '0;
  logic [9:0] cell_index = '0;
  logic parity = 1'b0;
  wire busy;
  wire result_valid;
  wire result_hit;
  wire result_last;
  wire [47:0] result_record;

  cfar_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .lead_cells    (lead_cells),
    .lag_cells     (lag_cells),
    .cut_value     (cut_value),
    .window        (window),
    .rank_full     (rank_full),
    .rank_half     (rank_half),
    .scale         (scale),
    .seed_span     (seed_span),
    .line_index    (line_index),
    .cell_index    (cell_index),
    .parity        (parity),
    .busy          (busy),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_last   (result_last),
    .result_record (result_record)
  );

  real clk_period = 5.714;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  int errors = 0;
  int selections = 0;
  int nine_pass_cases = 0;
  longint cycle = 0;
  logic [15:0] words [0:16383];

  always @(posedge clk)
    cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // One selection: inputs settle a cycle before start, as the partition holds them
  task automatic select(input logic [15:0] cells [24], input logic [1:0] choice, input int rank, input logic [3:0] span,
                        input logic [15:0] cut, output logic hit, output logic [47:0] record, output int latency);
    @(negedge clk);
    while (busy)
      @(negedge clk);
    for (int i = 0; i < 12; i++) begin
      lag_cells[i] = cells[i];
      lead_cells[i] = cells[12 + i];
    end
    window = choice;
    rank_full = 5'($urandom_range(24, 1));
    rank_half = 4'($urandom_range(12, 1));

    // ranks beyond the ends must clamp
    if (choice == 2'd0)
      rank_full = rank == 1 && $urandom_range(1) ? 5'd0 : rank == 24 && $urandom_range(1) ? 5'(25 + $urandom_range(6)) : 5'(rank);
    else
      rank_half = rank == 1 && $urandom_range(1) ? 4'd0 : rank == 12 && $urandom_range(1) ? 4'(13 + $urandom_range(2)) : 4'(rank);
    seed_span = span;
    cut_value = cut;
    line_index = 8'($urandom());
    cell_index = $urandom_range(7) == 0 ? 10'd1023 : 10'($urandom());
    parity = 1'($urandom());
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    latency = 1;
    while (!result_valid && latency < 4 * SLOT) begin
      @(negedge clk);
      latency++;
    end
    hit = result_hit;
    record = result_record;
    if (!result_valid)
      fail("no result");
    if (result_last !== (cell_index == 10'd1023))
      fail($sformatf("result_last %b for cell %0d", result_last, cell_index));
    selections++;
  endtask

  // The seed is the lane's previous result, so a window of 24 equal cells sets it
  task automatic prime(logic [15:0] seed, logic [3:0] span);
    logic [15:0] cells [24];
    logic hit;
    logic [47:0] record;
    int latency;
    foreach (cells[i])
      cells[i] = seed;
    select(cells, 2'd0, 1 + $urandom_range(23), span, 16'd0, hit, record, latency);
    if (record[9:0] !== seed[15:6])
      fail($sformatf("priming with %0d gave statistic bits %0d", seed, record[9:0]));
  endtask

  task automatic run_cases(string path);
    int count;
    $readmemh(path, words);
    count = int'(words[0]);
    $display("%s: %0d cases", path, count);
    for (int n = 0; n < count; n++) begin
      logic [15:0] cells [24];
      logic [1:0] choice;
      int rank;
      logic [15:0] seed;
      logic [3:0] span;
      logic [15:0] expected;
      int passes;
      int base;
      base = 1 + n * CASE_WORDS;
      for (int i = 0; i < 24; i++)
        cells[i] = words[base + i];
      choice = 2'(words[base + 24]);
      rank = int'(words[base + 25]);
      seed = words[base + 26];
      span = 4'(words[base + 27]);
      expected = words[base + 28];
      passes = int'(words[base + 29]);
      if (passes == 9)
        nine_pass_cases++;

      // with scale 1.0 the cell under test is a hit exactly when it exceeds T
      for (int probe = 0; probe < 2; probe++) begin
        logic hit;
        logic [47:0] record;
        int latency;
        logic [15:0] cut;
        if (probe == 1 && expected == 16'hFFFF)
          break;
        cut = expected + 16'(probe);
        prime(seed, span);
        select(cells, choice, rank, span, cut, hit, record, latency);
        if (latency > SLOT)
          fail($sformatf("%s case %0d: result after %0d cycles, the slot is %0d", path, n, latency, SLOT));
        if (hit !== (probe == 1))
          fail($sformatf("%s case %0d: cut %0d gave hit %b, expected T %0d (window %0d k %0d seed %0d span %0d, %0d passes)",
                         path, n, cut, hit, expected, choice, rank, seed, span, passes));
        if (record !== {1'b0, parity, line_index, cell_index, choice, cut, expected[15:6]})
          fail($sformatf("%s case %0d: record %h, expected %h", path, n, record,
                         {1'b0, parity, line_index, cell_index, choice, cut, expected[15:6]}));
      end
    end
  endtask

  initial begin
    fork
      begin
        #(20.0 * 1000.0 * 1000.0);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    run_cases("tests/cases/lane_corners.hex");
    run_cases("tests/cases/lane_random.hex");
    $display("SUMMARY selections=%0d cases_of_nine_passes=%0d errors=%0d", selections, nine_pass_cases, errors);
    if (errors == 0 && nine_pass_cases > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
