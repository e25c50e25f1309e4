// Detector partition: line buffers, window, variability unit, selection lanes
// and the hit FIFO. Lines arrive on the line bus, cells leave the buffers as
// one stream, and every cell of a line gives a record if it is a hit. At four
// lanes a cell is finished every five cycles with no gap between lines.
module cfar_partition #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // line bus
  input  logic        line_valid,
  output logic        line_ready,
  input  logic        line_first,
  input  logic [7:0]  line_index,
  input  logic        line_frame,
  input  logic        line_drop,
  input  logic        line_close,
  input  logic [31:0] line_data,

  // hit bus
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [47:0] hit_data,

  // configuration, sampled with a line's first beat
  input  logic [4:0]  cfg_rank_full,
  input  logic [3:0]  cfg_rank_half,
  input  logic [7:0]  cfg_scale,
  input  logic [7:0]  cfg_vi_limit,
  input  logic [7:0]  cfg_mr_limit,
  input  logic [3:0]  cfg_seed_span,

  output logic        stat_idle,

  // memory test
  input  logic        bist_mode,
  input  logic        bist_run,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // A cell every STEP cycles keeps each lane's slot at 20 cycles or more. The
  // hit FIFO has room for a record of every lane and two marker tokens, and
  // two places more so that the schedule still advances while a record waits.
  localparam int STEP  = (20 + LANES - 1) / LANES;
  localparam int DEPTH = LANES + 4;
  localparam int CW    = $clog2(DEPTH + 1);

  // reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // line buffers
  logic             cell_valid;
  logic [15:0]      cell_value;
  logic             cell_first;
  logic             cell_buffer;
  logic [45:0]      buffer_meta0;
  logic [45:0]      buffer_meta1;
  logic             line_retire;
  logic             token_written;
  logic             marker_due;
  logic             marker_parity;
  logic             buffers_empty;
  logic             test_men;
  logic             test_wen;
  logic             test_ren;
  logic [7:0]       test_addr;
  logic [31:0]      test_din;
  logic [3:0][31:0] read_data;
  logic             advance;

  cfar_line_buffer u_line_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_first    (line_first),
    .line_index    (line_index),
    .line_frame    (line_frame),
    .line_drop     (line_drop),
    .line_close    (line_close),
    .line_data     (line_data),
    .line_config   ({cfg_seed_span, cfg_mr_limit, cfg_vi_limit, cfg_scale, cfg_rank_half, cfg_rank_full}),
    .cell_take     (advance),
    .cell_valid    (cell_valid),
    .cell_value    (cell_value),
    .cell_first    (cell_first),
    .cell_buffer   (cell_buffer),
    .buffer_meta0  (buffer_meta0),
    .buffer_meta1  (buffer_meta1),
    .line_retire   (line_retire),
    .token_written (token_written),
    .marker_due    (marker_due),
    .marker_parity (marker_parity),
    .empty         (buffers_empty),
    .bist_men      (test_men),
    .bist_wen      (test_wen),
    .bist_ren      (test_ren),
    .bist_addr     (test_addr),
    .bist_din      (test_din),
    .read_data     (read_data)
  );

  cfar_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_mode (bist_mode),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .men       (test_men),
    .wen       (test_wen),
    .ren       (test_ren),
    .addr      (test_addr),
    .din       (test_din),
    .read_data (read_data)
  );

  // window
  logic [11:0][15:0] lead_cells;
  logic [11:0][15:0] lag_cells;
  logic [15:0]       cut_value;
  logic              cut_valid;
  logic [9:0]        cut_cell;
  logic [7:0]        cut_line;
  logic              cut_parity;
  logic [4:0]        cut_rank_full;
  logic [3:0]        cut_rank_half;
  logic [7:0]        cut_scale;
  logic [3:0]        cut_seed_span;
  logic [15:0]       lead_enter;
  logic [15:0]       lead_leave;
  logic [15:0]       lag_enter;
  logic [15:0]       lag_leave_next;
  logic [7:0]        centre_vi_limit;
  logic [7:0]        centre_mr_limit;

  cfar_window u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .cell_valid      (cell_valid),
    .cell_value      (cell_value),
    .cell_first      (cell_first),
    .cell_buffer     (cell_buffer),
    .buffer_meta0    (buffer_meta0),
    .buffer_meta1    (buffer_meta1),
    .lead_cells      (lead_cells),
    .lag_cells       (lag_cells),
    .cut_value       (cut_value),
    .cut_valid       (cut_valid),
    .cut_cell        (cut_cell),
    .cut_line        (cut_line),
    .cut_parity      (cut_parity),
    .cut_rank_full   (cut_rank_full),
    .cut_rank_half   (cut_rank_half),
    .cut_scale       (cut_scale),
    .cut_seed_span   (cut_seed_span),
    .lead_enter      (lead_enter),
    .lead_leave      (lead_leave),
    .lag_enter       (lag_enter),
    .lag_leave_next  (lag_leave_next),
    .centre_vi_limit (centre_vi_limit),
    .centre_mr_limit (centre_mr_limit)
  );

  // window choice
  logic [3:0] timer;
  logic [1:0] choice;

  cfar_vi u_vi (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .timer          (timer),
    .lead_enter     (lead_enter),
    .lead_leave     (lead_leave),
    .lag_enter      (lag_enter),
    .lag_leave_next (lag_leave_next),
    .vi_limit       (centre_vi_limit),
    .mr_limit       (centre_mr_limit),
    .cut_cell       (cut_cell),
    .choice         (choice)
  );

  // selection lanes
  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_hit;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0][47:0] lane_record;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    cfar_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .start         (lane_start[i]),
      .lead_cells    (lead_cells),
      .lag_cells     (lag_cells),
      .cut_value     (cut_value),
      .window        (choice),
      .rank_full     (cut_rank_full),
      .rank_half     (cut_rank_half),
      .scale         (cut_scale),
      .seed_span     (cut_seed_span),
      .line_index    (cut_line),
      .cell_index    (cut_cell),
      .parity        (cut_parity),
      .busy          (lane_busy[i]),
      .result_valid  (lane_valid[i]),
      .result_hit    (lane_hit[i]),
      .result_last   (lane_last[i]),
      .result_record (lane_record[i])
    );
  end

  // schedule and hit FIFO
  logic [CW-1:0] occupancy;
  logic          write_valid;
  logic [47:0]   write_data;

  cfar_scheduler #(
    .LANES (LANES),
    .STEP  (STEP),
    .DEPTH (DEPTH)
  ) u_scheduler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .occupancy     (occupancy),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .lane_busy     (lane_busy),
    .lane_valid    (lane_valid),
    .lane_hit      (lane_hit),
    .lane_last     (lane_last),
    .lane_record   (lane_record),
    .lane_start    (lane_start),
    .cut_valid     (cut_valid),
    .marker_due    (marker_due),
    .marker_parity (marker_parity),
    .timer         (timer),
    .advance       (advance),
    .line_retire   (line_retire),
    .token_written (token_written)
  );

  cfar_hit_fifo #(
    .DEPTH (DEPTH)
  ) u_hit_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  (write_data),
    .occupancy   (occupancy),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data)
  );

  // status
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= buffers_empty & (occupancy == '0) & (lane_busy == '0) & ~bist_mode;
    end
  end

endmodule
