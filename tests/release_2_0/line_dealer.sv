// Release 2.0's line_dealer (rtl/top/line_dealer.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// Line dealer, which sends line n to partition n mod 4 and the frame-end markers.
//
// Every start transfer (a line's first beat or a marker) is held in the
// register stage beside the partition's pins until line_ready is seen there,
// and the dealer sends nothing more until that stage reports the start as
// taken. The other 511 beats of a line then pass the stages without a
// handshake. The west stage drives u_part0 and u_part1 and feeds the east
// stage, which drives u_part2 and u_part3.
module line_dealer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Commands from the input
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_close,
  input  logic [31:0] cmd_data,
  input  logic        cmd_line_start,
  input  logic        cmd_frame_start,
  input  logic [7:0]  cmd_line,
  input  logic        cmd_parity,
  input  logic        cmd_last,
  input  logic        cmd_drop,
  input  logic [3:0]  cmd_flags,
  input  logic [8:0]  cmd_lines,

  // Committed configuration and frame closes
  input  logic [36:0] config_word,
  input  logic        frame_closed,

  // Frame information to the collector
  output logic        info_valid,
  output logic        info_parity,
  output logic [3:0]  info_flags,
  output logic [8:0]  info_lines,

  // Line bus, west stage (u_part0, u_part1)
  output logic [1:0]  west_valid,
  input  logic [1:0]  west_ready,
  output logic        west_first,
  output logic [7:0]  west_index,
  output logic        west_frame,
  output logic        west_drop,
  output logic        west_close,
  output logic [31:0] west_data,
  output logic [36:0] west_config,

  // Line bus, east stage (u_part2, u_part3)
  output logic [1:0]  east_valid,
  input  logic [1:0]  east_ready,
  output logic        east_first,
  output logic [7:0]  east_index,
  output logic        east_frame,
  output logic        east_drop,
  output logic        east_close,
  output logic [31:0] east_data,
  output logic [36:0] east_config,

  output logic        idle
);

  // Shadow reset values: rank_full 18, rank_half 9, scale 5.0, vi and mr 3.0, seed_span 6
  localparam logic [36:0] CONFIG_DEFAULT = {4'd6, 8'h30, 8'h30, 8'h50, 4'd9, 5'd18};

  localparam logic [2:0] STATE_IDLE        = 3'd0;
  localparam logic [2:0] STATE_WAIT_START  = 3'd1;
  localparam logic [2:0] STATE_STREAM      = 3'd2;
  localparam logic [2:0] STATE_MARKER      = 3'd3;
  localparam logic [2:0] STATE_WAIT_MARKER = 3'd4;

  logic [2:0] state_q;
  logic [2:0] state_next;
  logic [1:0] dest_q;
  logic [1:0] dest_next;
  logic       close_parity_q;
  logic [1:0] open_frames_q;
  logic       start_taken;
  logic       config_load;

  // Issue to the west stage
  logic        issue;
  logic [1:0]  issue_dest;
  logic        issue_first;
  logic        issue_close;
  logic        issue_drop;
  logic        issue_frame;

  always_comb begin
    state_next        = state_q;
    dest_next         = dest_q;
    cmd_ready         = 1'b0;
    info_valid        = 1'b0;
    issue             = 1'b0;
    issue_dest        = dest_q;
    issue_first       = 1'b0;
    issue_close       = 1'b0;
    issue_drop        = 1'b0;
    issue_frame       = cmd_parity;

    case (state_q)
      STATE_IDLE: begin
        if (cmd_valid) begin
          if (cmd_close) begin
            info_valid = 1'b1;
            dest_next  = 2'd0;
            state_next = STATE_MARKER;
          end else if (cmd_line_start) begin
            // At most two frames open: a first line waits for the close of the frame two before
            if (!(cmd_frame_start && (open_frames_q == 2'd2))) begin
              cmd_ready         = 1'b1;
              issue             = 1'b1;
              issue_dest        = cmd_line[1:0];
              issue_first       = 1'b1;
              dest_next         = cmd_line[1:0];
              state_next        = STATE_WAIT_START;
            end
          end else begin
            cmd_ready = 1'b1;
          end
        end
      end

      STATE_WAIT_START: begin
        if (start_taken) begin
          state_next = STATE_STREAM;
        end
      end

      STATE_STREAM: begin
        if (cmd_valid) begin
          cmd_ready  = 1'b1;
          issue      = 1'b1;
          issue_drop = cmd_drop;
          if (cmd_last) begin
            state_next = STATE_IDLE;
          end
        end
      end

      STATE_MARKER: begin
        issue       = 1'b1;
        issue_close = 1'b1;
        issue_frame = close_parity_q;
        state_next  = STATE_WAIT_MARKER;
      end

      STATE_WAIT_MARKER: begin
        if (start_taken) begin
          if (dest_q == 2'd3) begin
            cmd_ready  = 1'b1;
            state_next = STATE_IDLE;
          end else begin
            dest_next  = dest_q + 2'd1;
            state_next = STATE_MARKER;
          end
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // A frame's first line is dealt, straight from registers. The input never
  // marks a close or a later beat as a frame start.
  assign config_load = (state_q == STATE_IDLE) && cmd_valid && cmd_frame_start && (open_frames_q != 2'd2);

  assign info_parity = cmd_parity;
  assign info_flags  = cmd_flags;
  assign info_lines  = cmd_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      dest_q         <= 2'd0;
      close_parity_q <= 1'b0;
      open_frames_q  <= 2'd0;
    end else begin
      state_q <= state_next;
      dest_q  <= dest_next;
      if (info_valid) begin
        close_parity_q <= cmd_parity;
      end
      if (config_load && !frame_closed) begin
        open_frames_q <= open_frames_q + 2'd1;
      end else if (frame_closed && !config_load) begin
        open_frames_q <= open_frames_q - 2'd1;
      end
    end
  end

  // West stage
  logic       west_start;
  logic       west_hold;
  logic [1:0] west_pass_q;
  logic       west_taken_q;

  assign west_start = west_first || west_close;
  assign west_hold  = west_start && ((west_valid & ~west_ready) != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid   <= 2'b00;
      west_pass_q  <= 2'b00;
      west_taken_q <= 1'b0;
    end else begin
      west_taken_q <= west_start && ((west_valid & west_ready) != 2'b00);
      if (!west_hold) begin
        west_valid[0]  <= issue && (issue_dest == 2'd0);
        west_valid[1]  <= issue && (issue_dest == 2'd1);
        west_pass_q[0] <= issue && (issue_dest == 2'd2);
        west_pass_q[1] <= issue && (issue_dest == 2'd3);
      end
    end
  end

  // West line copy and data
  logic clk_west;

  clock_gate u_cg_west (
    .clk         (clk),
    .enable      (issue && !west_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_west)
  );

  always_ff @(posedge clk_west or negedge rst_n) begin
    if (!rst_n) begin
      west_first <= 1'b0;
      west_close <= 1'b0;
      west_drop  <= 1'b0;
      west_index <= 8'd0;
      west_frame <= 1'b0;
    end else begin
      west_first <= issue_first;
      west_close <= issue_close;
      west_drop  <= issue_drop;
      west_index <= cmd_line;
      west_frame <= issue_frame;
    end
  end

  always_ff @(posedge clk_west) begin
    west_data <= cmd_data;
  end

  // A frame's configuration goes out with its first line
  logic clk_west_config;

  clock_gate u_cg_west_config (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (clk_west_config)
  );

  always_ff @(posedge clk_west_config or negedge rst_n) begin
    if (!rst_n) begin
      west_config <= CONFIG_DEFAULT;
    end else begin
      west_config <= config_word;
    end
  end

  // East stage
  logic east_start;
  logic east_hold;
  logic east_taken_q;
  logic east_taken_return_q;

  assign east_start = east_first || east_close;
  assign east_hold  = east_start && ((east_valid & ~east_ready) != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid          <= 2'b00;
      east_config         <= CONFIG_DEFAULT;
      east_taken_q        <= 1'b0;
      east_taken_return_q <= 1'b0;
    end else begin
      east_taken_q        <= east_start && ((east_valid & east_ready) != 2'b00);
      east_taken_return_q <= east_taken_q;
      east_config         <= west_config;
      if (!east_hold) begin
        east_valid <= west_pass_q;
      end
    end
  end

  // East line copy and data
  logic clk_east;

  clock_gate u_cg_east (
    .clk         (clk),
    .enable      (!east_hold && (west_pass_q != 2'b00)),
    .test_enable (scan_en),
    .gated_clk   (clk_east)
  );

  always_ff @(posedge clk_east or negedge rst_n) begin
    if (!rst_n) begin
      east_first <= 1'b0;
      east_close <= 1'b0;
      east_drop  <= 1'b0;
      east_index <= 8'd0;
      east_frame <= 1'b0;
    end else begin
      east_first <= west_first;
      east_close <= west_close;
      east_drop  <= west_drop;
      east_index <= west_index;
      east_frame <= west_frame;
    end
  end

  always_ff @(posedge clk_east) begin
    east_data <= west_data;
  end

  assign start_taken = west_taken_q || east_taken_return_q;

  assign idle = (state_q == STATE_IDLE) && (west_valid == 2'b00) && (west_pass_q == 2'b00) &&
                (east_valid == 2'b00);

endmodule
