// Release 2.0's bist_control (rtl/top/bist_control.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// Memory BIST sequencer of the core.
//
// A start request from the TAP first holds mag_tready low and lets the
// datapath drain, with an open frame closed by an aborted frame-end record.
// Only then are bist_mode and bist_run raised for the partitions and the
// queue's own March engine. When every engine is done the result of each SRAM
// goes back to the TAP, the datapath is reset, and ready stays held until every partition
// is idle again. A request withdrawn by a TAP reset lets the run finish and
// drops its result.
module bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TAP handshake
  input  logic        tap_request,
  output logic        tap_done,
  output logic [17:0] tap_fail,

  // Datapath
  input  logic        config_ready,
  output logic        hold,
  output logic        abort_request,
  input  logic        input_idle,
  input  logic        dealer_idle,
  input  logic        collector_idle,
  input  logic        queue_idle,
  input  logic [3:0]  stat_idle,
  input  logic        partitions_up,
  output logic        datapath_rst_n,

  // Partitions
  output logic        bist_mode,
  output logic        bist_run,
  input  logic [3:0]  part_done,
  input  logic [3:0][3:0] part_fail,

  // Queue SRAM BIST port
  output logic        queue_men,
  output logic        queue_wen,
  output logic        queue_ren,
  output logic [7:0]  queue_addr,
  output logic [47:0] queue_din,
  input  logic [47:0] bank0_read,
  input  logic [47:0] bank1_read,

  // Status
  output logic        result_done,
  output logic        result_fail
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_DRAIN   = 3'd1;
  localparam logic [2:0] STATE_MODE    = 3'd2;
  localparam logic [2:0] STATE_RUN     = 3'd3;
  localparam logic [2:0] STATE_FINISH  = 3'd4;
  localparam logic [2:0] STATE_RESET   = 3'd5;
  localparam logic [2:0] STATE_RECOVER = 3'd6;

  logic request;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_request),
    .q     (request)
  );

  // Queue March engine
  logic       queue_done;
  logic [1:0] queue_fail;

  queue_march u_queue_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (bist_run),
    .done       (queue_done),
    .fail       (queue_fail),
    .bist_men   (queue_men),
    .bist_wen   (queue_wen),
    .bist_ren   (queue_ren),
    .bist_addr  (queue_addr),
    .bist_din   (queue_din),
    .bank0_read (bank0_read),
    .bank1_read (bank1_read)
  );

  // Drain check
  // The partitions report idle from registers, so the whole datapath must
  // stay idle for eight cycles before the memories are taken over.
  logic       all_idle_q;
  logic [2:0] settle_q;

  logic [2:0] state_q;
  logic [2:0] reset_count_q;
  logic       hold_q;
  logic       start;
  logic       abandoned_q;
  logic        all_done;
  logic [17:0] fail_map;
  logic        any_fail;

  assign all_done = (part_done == 4'b1111) && queue_done;
  // SRAM 4p+s is line buffer s of partition p, SRAMs 16 and 17 the queue banks
  assign fail_map = {queue_fail, part_fail};
  assign any_fail = (fail_map != 18'd0);

  // A request left set across a core reset is served once the configuration
  // is back. The hold covers the request's first cycle too, so mag_tready
  // cannot rise in the cycle in which the configuration arrives.
  assign start = (state_q == STATE_IDLE) && request && !tap_done && config_ready;
  assign hold  = hold_q || start;

  // Map of failing SRAMs, taken with the done level
  logic map_load;
  logic clk_tap_fail;

  assign map_load = (state_q == STATE_RUN) && all_done && !abandoned_q && request;

  clock_gate u_cg_tap_fail (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (scan_en),
    .gated_clk   (clk_tap_fail)
  );

  always_ff @(posedge clk_tap_fail or negedge rst_n) begin
    if (!rst_n) begin
      tap_fail <= 18'd0;
    end else begin
      tap_fail <= fail_map;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_idle_q     <= 1'b0;
      settle_q       <= 3'd0;
      state_q        <= STATE_IDLE;
      reset_count_q  <= 3'd0;
      abandoned_q    <= 1'b0;
      hold_q         <= 1'b0;
      abort_request  <= 1'b0;
      bist_mode      <= 1'b0;
      bist_run       <= 1'b0;
      datapath_rst_n <= 1'b1;
      tap_done       <= 1'b0;
      result_done    <= 1'b0;
      result_fail    <= 1'b0;
    end else begin
      all_idle_q <= input_idle && dealer_idle && collector_idle && queue_idle && (stat_idle == 4'b1111);

      // The done level falls once the TAP has withdrawn its request
      if (!request) begin
        tap_done <= 1'b0;
      end

      if ((state_q != STATE_IDLE) && !request) begin
        abandoned_q <= 1'b1;
      end

      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            hold_q        <= 1'b1;
            abort_request <= 1'b1;
            abandoned_q   <= 1'b0;
            settle_q      <= 3'd0;
            result_done   <= 1'b0;
            result_fail   <= 1'b0;
            state_q       <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (!all_idle_q) begin
            settle_q <= 3'd0;
          end else if (settle_q != 3'd7) begin
            settle_q <= settle_q + 3'd1;
          end else begin
            abort_request <= 1'b0;
            bist_mode     <= 1'b1;
            state_q       <= STATE_MODE;
          end
        end

        STATE_MODE: begin
          bist_run <= 1'b1;
          state_q  <= STATE_RUN;
        end

        STATE_RUN: begin
          if (all_done) begin
            bist_run    <= 1'b0;
            result_done <= 1'b1;
            result_fail <= any_fail;
            if (!abandoned_q && request) begin
              tap_done <= 1'b1;
            end
            state_q <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          bist_mode      <= 1'b0;
          datapath_rst_n <= 1'b0;
          reset_count_q  <= 3'd0;
          state_q        <= STATE_RESET;
        end

        STATE_RESET: begin
          reset_count_q <= reset_count_q + 3'd1;
          if (reset_count_q == 3'd7) begin
            datapath_rst_n <= 1'b1;
            state_q        <= STATE_RECOVER;
          end
        end

        STATE_RECOVER: begin
          // partitions_up was cleared by the datapath reset
          if (partitions_up && datapath_rst_n) begin
            hold_q  <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
