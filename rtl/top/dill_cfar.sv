// Dill-CFAR top level with its four partitions
module dill_cfar (
  input  logic        clk,
  input  logic        rst_n,

  // Magnitude stream
  input  logic [31:0] mag_tdata,
  input  logic        mag_tvalid,
  output logic        mag_tready,
  input  logic        mag_tlast,
  input  logic        mag_tuser,

  // Detection stream
  output logic [47:0] det_tdata,
  output logic        det_tvalid,
  input  logic        det_tready,
  output logic        det_tlast,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_update,

  // TAP
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  //--------------------------------------------------------------------------
  // Clocks and resets
  //--------------------------------------------------------------------------

  logic shift_clk0;
  logic shift_clk1;
  logic shift_clk2;
  logic shift_clk3;
  logic shift_clk_top;
  logic ring_clock;

  scan_clocking u_scan_clocking (
    .clk           (clk),
    .scan_en       (scan_en),
    .shift_clk0    (shift_clk0),
    .shift_clk1    (shift_clk1),
    .shift_clk2    (shift_clk2),
    .shift_clk3    (shift_clk3),
    .shift_clk_top (shift_clk_top)
  );

  // The ring registers shift with the top's own registers in scan modes
  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (shift_clk_top),
    .select  (scan_mode),
    .clk_out (ring_clock)
  );

  logic core_rst_n;
  logic datapath_rst_n;
  logic datapath_rst_request_n;
  logic bist_datapath_rst_n;
  logic ring_rst_sync_n;
  logic ring_core_rst_n;
  logic tap_rst_request_n;
  logic tap_rst_sync_n;

  reset_sync u_reset_core (
    .clk       (shift_clk_top),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // The datapath is also reset after a memory BIST
  assign datapath_rst_request_n = core_rst_n && (bist_datapath_rst_n || scan_mode);

  reset_sync u_reset_datapath (
    .clk       (shift_clk_top),
    .rst_n_in  (datapath_rst_request_n),
    .scan_mode (scan_mode),
    .rst_n_out (datapath_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // The core's reset as the ring side sees it, for the status handshake
  reset_sync u_reset_status (
    .clk       (ring_clock),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // The TAP stays in reset in scan modes
  assign tap_rst_request_n = tap_trst_n && !scan_mode;

  reset_sync u_reset_tap (
    .clk       (tap_tck),
    .rst_n_in  (tap_rst_request_n),
    .scan_mode (scan_mode),
    .rst_n_out (tap_rst_sync_n)
  );

  //--------------------------------------------------------------------------
  // Configuration, status and BIST
  //--------------------------------------------------------------------------

  logic [36:0] config_word;
  logic        config_ready;
  logic        frame_closed;
  logic [3:0]  closed_flags;
  logic        result_done;
  logic        result_fail;
  logic        queue_full;

  config_ring u_config_ring (
    .ring_clk          (ring_clock),
    .ring_rst_n        (ring_rst_sync_n),
    .ring_core_rst_n   (ring_core_rst_n),
    .ring_in           (ring_in),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .clk               (shift_clk_top),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_done         (result_done),
    .bist_fail         (result_fail),
    .frame_closed      (frame_closed),
    .closed_flags      (closed_flags),
    .queue_full        (queue_full),
    .config_word       (config_word),
    .config_ready      (config_ready)
  );

  logic        tap_bist_request;
  logic        tap_bist_done;
  logic [17:0] tap_bist_fail;

  jtag_tap u_jtag_tap (
    .tck          (tap_tck),
    .trst_n       (tap_rst_sync_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .bist_request (tap_bist_request),
    .bist_done    (tap_bist_done),
    .bist_fail    (tap_bist_fail)
  );

  logic        bist_hold;
  logic        bist_abort;
  logic        input_idle;
  logic        dealer_idle;
  logic        collector_idle;
  logic        queue_idle;
  logic        partitions_up;
  logic        bist_mode;
  logic        bist_run;
  logic [3:0]  part_bist_done;
  logic [3:0][3:0] part_bist_fail;
  logic [3:0]  stat_idle;
  logic        queue_bist_men;
  logic        queue_bist_wen;
  logic        queue_bist_ren;
  logic [7:0]  queue_bist_addr;
  logic [47:0] queue_bist_din;
  logic [47:0] bank0_read;
  logic [47:0] bank1_read;

  bist_control u_bist_control (
    .clk            (shift_clk_top),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tap_request    (tap_bist_request),
    .tap_done       (tap_bist_done),
    .tap_fail       (tap_bist_fail),
    .config_ready   (config_ready),
    .hold           (bist_hold),
    .abort_request  (bist_abort),
    .input_idle     (input_idle),
    .dealer_idle    (dealer_idle),
    .collector_idle (collector_idle),
    .queue_idle     (queue_idle),
    .stat_idle      (stat_idle),
    .partitions_up  (partitions_up),
    .datapath_rst_n (bist_datapath_rst_n),
    .bist_mode      (bist_mode),
    .bist_run       (bist_run),
    .part_done      (part_bist_done),
    .part_fail      (part_bist_fail),
    .queue_men      (queue_bist_men),
    .queue_wen      (queue_bist_wen),
    .queue_ren      (queue_bist_ren),
    .queue_addr     (queue_bist_addr),
    .queue_din      (queue_bist_din),
    .bank0_read     (bank0_read),
    .bank1_read     (bank1_read),
    .result_done    (result_done),
    .result_fail    (result_fail)
  );

  //--------------------------------------------------------------------------
  // Magnitude input and dealer
  //--------------------------------------------------------------------------

  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_close;
  logic [31:0] cmd_data;
  logic        cmd_line_start;
  logic        cmd_frame_start;
  logic [7:0]  cmd_line;
  logic        cmd_parity;
  logic        cmd_last;
  logic        cmd_drop;
  logic [3:0]  cmd_flags;
  logic [8:0]  cmd_lines;

  mag_input u_mag_input (
    .clk             (shift_clk_top),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .mag_tdata       (mag_tdata),
    .mag_tvalid      (mag_tvalid),
    .mag_tready      (mag_tready),
    .mag_tlast       (mag_tlast),
    .mag_tuser       (mag_tuser),
    .config_ready    (config_ready),
    .stat_idle       (stat_idle),
    .hold            (bist_hold),
    .abort_request   (bist_abort),
    .partitions_up   (partitions_up),
    .idle            (input_idle),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_close       (cmd_close),
    .cmd_data        (cmd_data),
    .cmd_line_start  (cmd_line_start),
    .cmd_frame_start (cmd_frame_start),
    .cmd_line        (cmd_line),
    .cmd_parity      (cmd_parity),
    .cmd_last        (cmd_last),
    .cmd_drop        (cmd_drop),
    .cmd_flags       (cmd_flags),
    .cmd_lines       (cmd_lines)
  );

  logic        info_valid;
  logic        info_parity;
  logic [3:0]  info_flags;
  logic [8:0]  info_lines;

  logic [3:0]  line_valid;
  logic [3:0]  line_ready;
  logic        west_first;
  logic [7:0]  west_index;
  logic        west_frame;
  logic        west_drop;
  logic        west_close;
  logic [31:0] west_data;
  logic [36:0] west_config;
  logic        east_first;
  logic [7:0]  east_index;
  logic        east_frame;
  logic        east_drop;
  logic        east_close;
  logic [31:0] east_data;
  logic [36:0] east_config;

  line_dealer u_line_dealer (
    .clk             (shift_clk_top),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_close       (cmd_close),
    .cmd_data        (cmd_data),
    .cmd_line_start  (cmd_line_start),
    .cmd_frame_start (cmd_frame_start),
    .cmd_line        (cmd_line),
    .cmd_parity      (cmd_parity),
    .cmd_last        (cmd_last),
    .cmd_drop        (cmd_drop),
    .cmd_flags       (cmd_flags),
    .cmd_lines       (cmd_lines),
    .config_word     (config_word),
    .frame_closed    (frame_closed),
    .info_valid      (info_valid),
    .info_parity     (info_parity),
    .info_flags      (info_flags),
    .info_lines      (info_lines),
    .west_valid      (line_valid[1:0]),
    .west_ready      (line_ready[1:0]),
    .west_first      (west_first),
    .west_index      (west_index),
    .west_frame      (west_frame),
    .west_drop       (west_drop),
    .west_close      (west_close),
    .west_data       (west_data),
    .west_config     (west_config),
    .east_valid      (line_valid[3:2]),
    .east_ready      (line_ready[3:2]),
    .east_first      (east_first),
    .east_index      (east_index),
    .east_frame      (east_frame),
    .east_drop       (east_drop),
    .east_close      (east_close),
    .east_data       (east_data),
    .east_config     (east_config),
    .idle            (dealer_idle)
  );

  //--------------------------------------------------------------------------
  // Partitions and the scan chains through them
  //--------------------------------------------------------------------------

  logic [3:0]       hit_valid;
  logic [3:0]       hit_ready;
  logic [3:0][47:0] hit_data;

  logic [7:0] part3_scan_out;
  logic [7:0] part2_scan_in;
  logic [7:0] part2_scan_out;
  logic [7:0] part1_scan_in;
  logic [7:0] part1_scan_out;
  logic [7:0] part0_scan_in;
  logic [7:0] part0_scan_out;

  cfar_partition u_part0 (
    .clk           (shift_clk0),
    .rst_n         (datapath_rst_n),
    .line_valid    (line_valid[0]),
    .line_ready    (line_ready[0]),
    .line_first    (west_first),
    .line_index    (west_index),
    .line_frame    (west_frame),
    .line_drop     (west_drop),
    .line_close    (west_close),
    .line_data     (west_data),
    .hit_valid     (hit_valid[0]),
    .hit_ready     (hit_ready[0]),
    .hit_data      (hit_data[0]),
    .cfg_rank_full (west_config[4:0]),
    .cfg_rank_half (west_config[8:5]),
    .cfg_scale     (west_config[16:9]),
    .cfg_vi_limit  (west_config[24:17]),
    .cfg_mr_limit  (west_config[32:25]),
    .cfg_seed_span (west_config[36:33]),
    .stat_idle     (stat_idle[0]),
    .bist_mode     (bist_mode),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (part0_scan_in),
    .scan_out      (part0_scan_out)
  );

  cfar_partition u_part1 (
    .clk           (shift_clk1),
    .rst_n         (datapath_rst_n),
    .line_valid    (line_valid[1]),
    .line_ready    (line_ready[1]),
    .line_first    (west_first),
    .line_index    (west_index),
    .line_frame    (west_frame),
    .line_drop     (west_drop),
    .line_close    (west_close),
    .line_data     (west_data),
    .hit_valid     (hit_valid[1]),
    .hit_ready     (hit_ready[1]),
    .hit_data      (hit_data[1]),
    .cfg_rank_full (west_config[4:0]),
    .cfg_rank_half (west_config[8:5]),
    .cfg_scale     (west_config[16:9]),
    .cfg_vi_limit  (west_config[24:17]),
    .cfg_mr_limit  (west_config[32:25]),
    .cfg_seed_span (west_config[36:33]),
    .stat_idle     (stat_idle[1]),
    .bist_mode     (bist_mode),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (part1_scan_in),
    .scan_out      (part1_scan_out)
  );

  cfar_partition u_part2 (
    .clk           (shift_clk2),
    .rst_n         (datapath_rst_n),
    .line_valid    (line_valid[2]),
    .line_ready    (line_ready[2]),
    .line_first    (east_first),
    .line_index    (east_index),
    .line_frame    (east_frame),
    .line_drop     (east_drop),
    .line_close    (east_close),
    .line_data     (east_data),
    .hit_valid     (hit_valid[2]),
    .hit_ready     (hit_ready[2]),
    .hit_data      (hit_data[2]),
    .cfg_rank_full (east_config[4:0]),
    .cfg_rank_half (east_config[8:5]),
    .cfg_scale     (east_config[16:9]),
    .cfg_vi_limit  (east_config[24:17]),
    .cfg_mr_limit  (east_config[32:25]),
    .cfg_seed_span (east_config[36:33]),
    .stat_idle     (stat_idle[2]),
    .bist_mode     (bist_mode),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (part2_scan_in),
    .scan_out      (part2_scan_out)
  );

  cfar_partition u_part3 (
    .clk           (shift_clk3),
    .rst_n         (datapath_rst_n),
    .line_valid    (line_valid[3]),
    .line_ready    (line_ready[3]),
    .line_first    (east_first),
    .line_index    (east_index),
    .line_frame    (east_frame),
    .line_drop     (east_drop),
    .line_close    (east_close),
    .line_data     (east_data),
    .hit_valid     (hit_valid[3]),
    .hit_ready     (hit_ready[3]),
    .hit_data      (hit_data[3]),
    .cfg_rank_full (east_config[4:0]),
    .cfg_rank_half (east_config[8:5]),
    .cfg_scale     (east_config[16:9]),
    .cfg_vi_limit  (east_config[24:17]),
    .cfg_mr_limit  (east_config[32:25]),
    .cfg_seed_span (east_config[36:33]),
    .stat_idle     (stat_idle[3]),
    .bist_mode     (bist_mode),
    .bist_run      (bist_run),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (part3_scan_out)
  );

  // Lockup latches where a chain changes shift clock. Each segment shifts
  // before the one that feeds it, and the latch holds the bit that the next
  // segment must take. In RTL the top's own segment is empty, so scan_out
  // comes straight from the last latch until the chains are stitched.
  for (genvar k = 0; k < 8; k++) begin : g_chain
    scan_lockup u_lockup_part3 (
      .clk (shift_clk3),
      .d   (part3_scan_out[k]),
      .q   (part2_scan_in[k])
    );

    scan_lockup u_lockup_part2 (
      .clk (shift_clk2),
      .d   (part2_scan_out[k]),
      .q   (part1_scan_in[k])
    );

    scan_lockup u_lockup_part1 (
      .clk (shift_clk1),
      .d   (part1_scan_out[k]),
      .q   (part0_scan_in[k])
    );

    scan_lockup u_lockup_part0 (
      .clk (shift_clk0),
      .d   (part0_scan_out[k]),
      .q   (scan_out[k])
    );
  end

  //--------------------------------------------------------------------------
  // Collector, queue and output
  //--------------------------------------------------------------------------

  logic        write_valid;
  logic [47:0] write_data;
  logic        write_ready;

  hit_collector u_hit_collector (
    .clk          (shift_clk_top),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_ready    (hit_ready),
    .info_valid   (info_valid),
    .info_parity  (info_parity),
    .info_flags   (info_flags),
    .info_lines   (info_lines),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_ready  (write_ready),
    .frame_closed (frame_closed),
    .closed_flags (closed_flags),
    .idle         (collector_idle)
  );

  logic        prefetch_valid;
  logic [47:0] prefetch_data;
  logic        prefetch_pop;
  logic        store_idle;
  logic        output_idle;

  det_queue u_det_queue (
    .clk            (shift_clk_top),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_ready    (write_ready),
    .prefetch_valid (prefetch_valid),
    .prefetch_data  (prefetch_data),
    .prefetch_pop   (prefetch_pop),
    .idle           (store_idle),
    .full           (queue_full),
    .bist_mode      (bist_mode),
    .bist_men       (queue_bist_men),
    .bist_wen       (queue_bist_wen),
    .bist_ren       (queue_bist_ren),
    .bist_addr      (queue_bist_addr),
    .bist_din       (queue_bist_din),
    .bank0_read_q   (bank0_read),
    .bank1_read_q   (bank1_read)
  );

  det_output u_det_output (
    .clk            (shift_clk_top),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .prefetch_valid (prefetch_valid),
    .prefetch_data  (prefetch_data),
    .prefetch_pop   (prefetch_pop),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tlast      (det_tlast),
    .det_tready     (det_tready),
    .idle           (output_idle)
  );

  assign queue_idle = store_idle && output_idle;

endmodule
