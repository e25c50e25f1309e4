// Release 3.0's config_ring (rtl/top/config_ring.sv at 2d9b10f), copied by tests/release_3_0/refresh.sh for the TAP and ring benches' bad inputs; do not edit
// Register ring, shadow configuration and their crossings to the core.
//
// The ring register shifts on ring_clk, and ring_update loads the shadow from
// it and the status word into it. The shadow reaches the core as a held word
// with an update toggle, and the core commits a staged word only if the ring
// reset stays inactive for four more core cycles. After its own reset the core
// asks for the shadow again with a request toggle, which the ring side answers
// by flipping the update toggle. The status word goes back to the ring by a
// four-phase request and acknowledge. The ring side captures the held word
// when it acknowledges and shows it two ring_clk edges later, only if no core
// reset was seen meanwhile; the core's reset reaches the ring side through a
// reset synchronizer and a two-flop synchronizer, so it is seen even where
// ring_clk was stopped across it, and no ring register that decides a capture
// changes between ring_clk edges. Its bit 23 is sticky: the detection queue
// has held 512 records since the core's reset.
module config_ring (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        ring_in,
  input  logic        ring_update,
  output logic        ring_out,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        frame_closed,
  input  logic [3:0]  closed_flags,
  input  logic        queue_full,
  output logic [36:0] config_word,
  output logic        config_ready
);

  // Shadow reset values: rank_full 18, rank_half 9, scale 5.0, vi and mr 3.0, seed_span 6
  localparam logic [36:0] CONFIG_DEFAULT = {4'd6, 8'h30, 8'h30, 8'h50, 4'd9, 5'd18};

  // Core-side registers that the ring side reads
  logic        request_toggle_q;
  logic        status_request_q;
  logic [23:0] status_held_q;

  // Ring side registers that the core reads
  logic [39:0] ring_q;
  logic [36:0] shadow_q;
  logic        update_toggle_q;
  logic        ring_alive_q;
  logic        status_ack_q;
  logic [23:0] status_capture_q;
  logic [1:0]  status_pending_q;
  logic [23:0] status_ring_q;

  //--------------------------------------------------------------------------
  // Ring side
  //--------------------------------------------------------------------------

  logic request_ring;
  logic status_request_ring;
  logic core_reset_ring;
  logic status_capture_ring;

  sync_2ff u_sync_config_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request_toggle_q),
    .q     (request_ring)
  );

  sync_2ff u_sync_status_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request_q),
    .q     (status_request_ring)
  );

  // Request toggle priming
  // The ring reset clears the record of the last request seen. Its first
  // values after the reset are taken without an answer, so a ring reset alone
  // never sends the default shadow to the core.
  logic [1:0] prime_q;
  logic       request_seen_q;
  logic       request_event;

  assign request_event = (prime_q == 2'd3) && (request_ring != request_seen_q);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_q          <= 40'd0;
      shadow_q        <= CONFIG_DEFAULT;
      update_toggle_q <= 1'b0;
      ring_alive_q    <= 1'b0;
      prime_q         <= 2'd0;
      request_seen_q  <= 1'b0;
      status_ack_q     <= 1'b0;
      status_capture_q <= 24'd0;
      status_pending_q <= 2'b00;
      status_ring_q    <= 24'd0;
    end else begin
      // Ring register
      if (ring_update) begin
        ring_q   <= {16'd0, status_ring_q};
        shadow_q <= ring_q[36:0];
      end else begin
        ring_q <= {ring_in, ring_q[39:1]};
      end

      // Update toggle, also the answer to a core request
      if (ring_update || request_event) begin
        update_toggle_q <= !update_toggle_q;
      end

      ring_alive_q <= 1'b1;

      if (prime_q != 2'd3) begin
        prime_q <= prime_q + 2'd1;
      end
      request_seen_q <= request_ring;

      // Status capture and acknowledge. A core reset seen on the ring side
      // ends the handshake and drops a capture not yet shown.
      if (core_reset_ring) begin
        status_ack_q <= 1'b0;
      end else if (status_capture_ring) begin
        status_ack_q <= 1'b1;
      end else if (!status_request_ring && status_ack_q) begin
        status_ack_q <= 1'b0;
      end
      if (status_capture_ring) begin
        status_capture_q <= status_held_q;
      end
      status_pending_q <= {status_pending_q[0] && !core_reset_ring, status_capture_ring};

      // The capture is shown two edges later. A capture that answered a
      // request from before a core reset, made on the first edges after
      // ring_clk restarts, is dropped here: by then the reset is seen.
      if (status_pending_q[1] && !core_reset_ring) begin
        status_ring_q <= status_capture_q;
      end
    end
  end

  // The core's reset on the ring side. Its synchronizer's output falls at
  // once and stays low until two ring_clk edges after the release, so a reset
  // made while ring_clk was stopped is still seen after the restart. Only the
  // synchronized copy below decides anything, on ring_clk edges.
  sync_2ff u_sync_core_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (!ring_core_rst_n),
    .q     (core_reset_ring)
  );

  assign status_capture_ring = status_request_ring && !status_ack_q && !core_reset_ring;

  assign ring_out = ring_q[0];

  //--------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------

  logic update_core;
  logic ring_alive;
  logic status_ack_core;

  sync_2ff u_sync_update (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_toggle_q),
    .q     (update_core)
  );

  // Reads 0 while the ring is in reset, and for two cycles after a core reset
  sync_2ff u_sync_ring_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_alive_q),
    .q     (ring_alive)
  );

  sync_2ff u_sync_status_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack_q),
    .q     (status_ack_core)
  );

  // Ring reset guard, four cycles after the synchronized reset ends
  logic [2:0] guard_q;
  logic       guarded;

  assign guarded = !ring_alive || (guard_q != 3'd0);

  // Toggle events, staging and commit
  logic        update_seen_q;
  logic [36:0] staged_q;
  logic        commit_pending_q;
  logic [1:0]  commit_count_q;
  logic        update_event;
  logic        stage;
  logic        commit;

  assign update_event = (update_core != update_seen_q);
  assign stage        = update_event && !guarded;
  assign commit       = !stage && commit_pending_q && ring_alive && (commit_count_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q          <= 3'd4;
      update_seen_q    <= 1'b0;
      commit_pending_q <= 1'b0;
      commit_count_q   <= 2'd0;
    end else begin
      if (!ring_alive) begin
        guard_q <= 3'd4;
      end else if (guard_q != 3'd0) begin
        guard_q <= guard_q - 3'd1;
      end

      update_seen_q <= update_core;

      if (stage) begin
        commit_pending_q <= 1'b1;
        commit_count_q   <= 2'd0;
      end else if (commit_pending_q) begin
        if (!ring_alive) begin
          commit_pending_q <= 1'b0;
        end else if (commit_count_q == 2'd3) begin
          commit_pending_q <= 1'b0;
        end else begin
          commit_count_q <= commit_count_q + 2'd1;
        end
      end
    end
  end

  // Committed word
  logic clk_config;

  clock_gate u_cg_config (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      config_word  <= CONFIG_DEFAULT;
      config_ready <= 1'b0;
    end else begin
      config_word  <= staged_q;
      config_ready <= 1'b1;
    end
  end

  // The shadow is stable here: it was written with the toggle, two or more cycles ago
  logic clk_staged;

  clock_gate u_cg_staged (
    .clk         (clk),
    .enable      (stage),
    .test_enable (scan_en),
    .gated_clk   (clk_staged)
  );

  always_ff @(posedge clk_staged) begin
    staged_q <= shadow_q;
  end

  // Configuration request after a core reset, repeated every 256 cycles
  // until an answer arrives, because a ring in reset does not answer.
  logic [7:0] retry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle_q <= 1'b0;
      retry_q          <= 8'd0;
    end else if (!config_ready) begin
      retry_q <= retry_q + 8'd1;
      if (retry_q == 8'd0) begin
        request_toggle_q <= !request_toggle_q;
      end
    end
  end

  // Status word
  logic [3:0]  flags_seen_q;
  logic [15:0] frames_closed_q;
  logic        queue_held_q;
  logic [23:0] status_now;
  logic [3:0]  status_wait_q;
  logic        status_capture;

  assign status_now = {queue_held_q, frames_closed_q, flags_seen_q, config_ready, bist_fail, bist_done};

  // After a core reset the first handshake waits 16 cycles. The core's reset
  // has cleared the ring half of the handshake, so no copy on the ring side
  // answers a request from before it. The held word has no reset: a core
  // reset never changes it under a capture on the ring side.
  assign status_capture = !status_request_q && !status_ack_core && (status_wait_q == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_seen_q     <= 4'd0;
      frames_closed_q  <= 16'd0;
      queue_held_q     <= 1'b0;
      status_request_q <= 1'b0;
      status_wait_q    <= 4'd0;
    end else begin
      if (frame_closed) begin
        flags_seen_q    <= flags_seen_q | closed_flags;
        frames_closed_q <= frames_closed_q + 16'd1;
      end
      if (queue_full) begin
        queue_held_q <= 1'b1;
      end
      if (status_wait_q != 4'd15) begin
        status_wait_q <= status_wait_q + 4'd1;
      end
      if (status_capture) begin
        status_request_q <= 1'b1;
      end else if (status_request_q && status_ack_core) begin
        status_request_q <= 1'b0;
      end
    end
  end

  logic clk_status_held;

  clock_gate u_cg_status_held (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_status_held)
  );

  always_ff @(posedge clk_status_held) begin
    status_held_q <= status_now;
  end

endmodule
