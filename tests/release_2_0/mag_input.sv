// Release 2.0's mag_input (rtl/top/mag_input.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// Magnitude stream input at the west edge.
//
// The port registers take mag_t* in every cycle with no logic in front of
// them, and a three-entry skid buffer behind them holds the beats that arrive
// while the registered mag_tready falls. The framing logic counts beats and
// lines, applies the mag_tuser and mag_tlast rules and passes the dealer a
// stream of line beats and frame closes. A cut line is padded to 512 beats here.
module mag_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Magnitude stream
  input  logic [31:0] mag_tdata,
  input  logic        mag_tvalid,
  output logic        mag_tready,
  input  logic        mag_tlast,
  input  logic        mag_tuser,

  // Admission and BIST
  input  logic        config_ready,
  input  logic [3:0]  stat_idle,
  input  logic        hold,
  input  logic        abort_request,
  output logic        partitions_up,
  output logic        idle,

  // Commands to the dealer
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_close,
  output logic [31:0] cmd_data,
  output logic        cmd_line_start,
  output logic        cmd_frame_start,
  output logic [7:0]  cmd_line,
  output logic        cmd_parity,
  output logic        cmd_last,
  output logic        cmd_drop,
  output logic [3:0]  cmd_flags,
  output logic [8:0]  cmd_lines
);

  // Port registers
  logic [31:0] port_data_q;
  logic        port_user_q;
  logic        port_last_q;
  logic        port_valid_q;
  logic        port_ready_q;
  logic        port_beat;

  always_ff @(posedge clk) begin
    port_data_q <= mag_tdata;
    port_user_q <= mag_tuser;
    port_last_q <= mag_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= mag_tvalid;
      port_ready_q <= mag_tready;
    end
  end

  assign port_beat = port_valid_q && port_ready_q;

  // Skid buffer
  logic [2:0][31:0] skid_data_q;
  logic [2:0]  skid_user_q;
  logic [2:0]  skid_last_q;
  logic [1:0]  skid_count_q;
  logic [1:0]  skid_write_q;
  logic [1:0]  skid_read_q;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;

  logic        head_from_skid;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        head_pop;

  assign head_from_skid = (skid_count_q != 2'd0);
  assign head_valid     = head_from_skid || port_beat;
  assign head_data      = head_from_skid ? skid_data_q[skid_read_q] : port_data_q;
  assign head_user      = head_from_skid ? skid_user_q[skid_read_q] : port_user_q;
  assign head_last      = head_from_skid ? skid_last_q[skid_read_q] : port_last_q;

  // A beat in the port registers goes into the buffer unless it is taken at once
  assign skid_push       = port_beat && !(head_pop && !head_from_skid);
  assign skid_pop        = head_pop && head_from_skid;
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  // The slot under the write pointer is always free when a beat sits in the
  // port registers, so the data are written whether or not the beat is taken
  // at once. Only the pointers wait for that decision.
  for (genvar e = 0; e < 3; e++) begin : g_skid
    logic clk_skid;

    clock_gate u_cg_skid (
      .clk         (clk),
      .enable      (port_beat && (skid_write_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (clk_skid)
    );

    always_ff @(posedge clk_skid) begin
      skid_data_q[e] <= port_data_q;
      skid_user_q[e] <= port_user_q;
      skid_last_q[e] <= port_last_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_write_q <= 2'd0;
      skid_read_q  <= 2'd0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_push) begin
        skid_write_q <= (skid_write_q == 2'd2) ? 2'd0 : skid_write_q + 2'd1;
      end
      if (skid_pop) begin
        skid_read_q <= (skid_read_q == 2'd2) ? 2'd0 : skid_read_q + 2'd1;
      end
    end
  end

  // Ready register
  // Ready is decided from registers at this end alone, without the pop, which
  // depends on the dealer by the centre. It needs room for the beat in the
  // port registers, the beat that the current ready may bring and one more,
  // and the third entry covers the cycle before a pop shows in the count.
  // The admission terms come from the centre, so they are registered here.
  logic       stat_idle_all_q;
  logic       admit_q;
  logic [2:0] skid_claim;
  logic       ready_next;

  assign skid_claim = {1'b0, skid_count_q} + {2'd0, port_beat} + {2'd0, mag_tready};
  assign ready_next = admit_q && (skid_claim <= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_tready      <= 1'b0;
      admit_q         <= 1'b0;
      stat_idle_all_q <= 1'b0;
      partitions_up   <= 1'b0;
    end else begin
      mag_tready      <= ready_next;
      admit_q         <= !hold && config_ready && partitions_up;
      stat_idle_all_q <= &stat_idle;
      if (stat_idle_all_q) begin
        partitions_up <= 1'b1;
      end
    end
  end

  // Framing state
  logic       frame_open_q;
  logic       parity_q;
  logic [7:0] line_q;
  logic [8:0] beat_q;
  logic [8:0] lines_done_q;
  logic       tlast_error_q;
  logic       frame_discarded_q;
  logic       discard_seen_q;
  logic       pad_q;
  logic       close_pending_q;
  logic       close_early_q;
  logic       close_abort_q;

  logic       frame_open_next;
  logic       parity_next;
  logic [7:0] line_next;
  logic [8:0] beat_next;
  logic [8:0] lines_done_next;
  logic       tlast_error_next;
  logic       frame_discarded_next;
  logic       discard_seen_next;
  logic       pad_next;
  logic       close_pending_next;
  logic       close_early_next;
  logic       close_abort_next;

  logic       advance;
  logic       emit_beat;
  logic       emit_close;
  logic       emit_frame_start;
  logic       emit_pad;
  logic       last_beat;

  assign advance   = !cmd_valid || cmd_ready;
  assign last_beat = (beat_q == 9'd511);

  always_comb begin
    frame_open_next      = frame_open_q;
    parity_next          = parity_q;
    line_next            = line_q;
    beat_next            = beat_q;
    lines_done_next      = lines_done_q;
    tlast_error_next     = tlast_error_q;
    frame_discarded_next = frame_discarded_q;
    discard_seen_next    = discard_seen_q;
    pad_next             = pad_q;
    close_pending_next   = close_pending_q;
    close_early_next     = close_early_q;
    close_abort_next     = close_abort_q;
    emit_beat            = 1'b0;
    emit_close           = 1'b0;
    emit_frame_start     = 1'b0;
    emit_pad             = 1'b0;
    head_pop             = 1'b0;

    if (advance) begin
      if (close_pending_q) begin
        // Frame close, then wait for mag_tuser
        emit_close         = 1'b1;
        frame_open_next    = 1'b0;
        parity_next        = !parity_q;
        line_next          = 8'd0;
        beat_next          = 9'd0;
        close_pending_next = 1'b0;
        close_early_next   = 1'b0;
        close_abort_next   = 1'b0;
      end else if (pad_q) begin
        // Padding of a cut line
        emit_beat = 1'b1;
        emit_pad  = 1'b1;
        beat_next = beat_q + 9'd1;
        if (last_beat) begin
          pad_next           = 1'b0;
          close_pending_next = 1'b1;
        end
      end else if (head_valid) begin
        if (head_user && frame_open_q) begin
          // Early frame end: the beat stays at the head and opens the next frame
          close_early_next = 1'b1;
          if (beat_q != 9'd0) begin
            pad_next = 1'b1;
          end else begin
            close_pending_next = 1'b1;
          end
        end else if (head_user) begin
          // Frame start
          emit_beat            = 1'b1;
          emit_frame_start     = 1'b1;
          head_pop             = 1'b1;
          frame_open_next      = 1'b1;
          line_next            = 8'd0;
          beat_next            = 9'd1;
          lines_done_next      = 9'd0;
          tlast_error_next     = head_last;
          frame_discarded_next = discard_seen_q;
          discard_seen_next    = 1'b0;
        end else if (frame_open_q) begin
          // Line beat
          emit_beat = 1'b1;
          head_pop  = 1'b1;
          beat_next = beat_q + 9'd1;
          if (head_last != last_beat) begin
            tlast_error_next = 1'b1;
          end
          if (last_beat) begin
            lines_done_next = lines_done_q + 9'd1;
            if (line_q == 8'd255) begin
              close_pending_next = 1'b1;
            end else begin
              line_next = line_q + 8'd1;
            end
          end
        end else begin
          // Waiting for mag_tuser
          head_pop          = 1'b1;
          discard_seen_next = 1'b1;
        end
      end else if (abort_request && frame_open_q && !mag_tready) begin
        // BIST closes the open frame once no beat is left
        close_abort_next = 1'b1;
        if (beat_q != 9'd0) begin
          pad_next = 1'b1;
        end else begin
          close_pending_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q      <= 1'b0;
      parity_q          <= 1'b0;
      line_q            <= 8'd0;
      beat_q            <= 9'd0;
      lines_done_q      <= 9'd0;
      tlast_error_q     <= 1'b0;
      frame_discarded_q <= 1'b0;
      discard_seen_q    <= 1'b0;
      pad_q             <= 1'b0;
      close_pending_q   <= 1'b0;
      close_early_q     <= 1'b0;
      close_abort_q     <= 1'b0;
    end else begin
      frame_open_q      <= frame_open_next;
      parity_q          <= parity_next;
      line_q            <= line_next;
      beat_q            <= beat_next;
      lines_done_q      <= lines_done_next;
      tlast_error_q     <= tlast_error_next;
      frame_discarded_q <= frame_discarded_next;
      discard_seen_q    <= discard_seen_next;
      pad_q             <= pad_next;
      close_pending_q   <= close_pending_next;
      close_early_q     <= close_early_next;
      close_abort_q     <= close_abort_next;
    end
  end

  // Command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (advance) begin
      cmd_valid <= emit_beat || emit_close;
    end
  end

  logic clk_cmd;

  clock_gate u_cg_cmd (
    .clk         (clk),
    .enable      (advance && (emit_beat || emit_close)),
    .test_enable (scan_en),
    .gated_clk   (clk_cmd)
  );

  always_ff @(posedge clk_cmd or negedge rst_n) begin
    if (!rst_n) begin
      cmd_close       <= 1'b0;
      cmd_line_start  <= 1'b0;
      cmd_frame_start <= 1'b0;
      cmd_line        <= 8'd0;
      cmd_parity      <= 1'b0;
      cmd_last        <= 1'b0;
      cmd_drop        <= 1'b0;
      cmd_flags       <= 4'd0;
      cmd_lines       <= 9'd0;
    end else begin
      cmd_close       <= emit_close;
      cmd_line_start  <= emit_beat && (beat_q == 9'd0);
      cmd_frame_start <= emit_frame_start;
      cmd_line        <= emit_frame_start ? 8'd0 : line_q;
      cmd_parity      <= parity_q;
      cmd_last        <= emit_beat && last_beat;
      cmd_drop        <= emit_pad && last_beat;
      cmd_flags       <= {frame_discarded_q, close_abort_q, close_early_q, tlast_error_q};
      cmd_lines       <= lines_done_q;
    end
  end

  logic clk_cmd_data;

  clock_gate u_cg_cmd_data (
    .clk         (clk),
    .enable      (advance && emit_beat),
    .test_enable (scan_en),
    .gated_clk   (clk_cmd_data)
  );

  always_ff @(posedge clk_cmd_data) begin
    cmd_data <= emit_pad ? 32'd0 : head_data;
  end

  assign idle = !frame_open_q && !pad_q && !close_pending_q && !head_valid && !cmd_valid && !mag_tready;

endmodule
