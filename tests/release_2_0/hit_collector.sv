// Release 2.0's hit_collector (rtl/top/hit_collector.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// Hit collector, from the four partitions' hit buses into the detection queue.
//
// Each partition's hit bus ends in a one-record slot with a registered
// hit_ready. The slots are served round-robin, one record a cycle. A token
// only marks its partition as done with the frame of its parity. When all four
// tokens of the oldest open frame are in, its frame-end record goes out with
// the flags and line count that the dealer left for it and the frame's hit count.
module hit_collector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Hit buses
  input  logic [3:0]       hit_valid,
  input  logic [3:0][47:0] hit_data,
  output logic [3:0]       hit_ready,

  // Frame information from the dealer
  input  logic             info_valid,
  input  logic             info_parity,
  input  logic [3:0]       info_flags,
  input  logic [8:0]       info_lines,

  // Queue write
  output logic             write_valid,
  output logic [47:0]      write_data,
  input  logic             write_ready,

  // Frame closes
  output logic             frame_closed,
  output logic [3:0]       closed_flags,

  output logic             idle
);

  // Slots
  logic [3:0]       slot_valid_q;
  logic [3:0][47:0] slot_data_q;
  logic [3:0]       slot_take;
  logic [3:0]       slot_release;
  logic [3:0]       slot_valid_next;

  assign slot_take       = hit_valid & hit_ready;
  assign slot_valid_next = (slot_valid_q & ~slot_release) | slot_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= 4'b0000;
      hit_ready    <= 4'b0000;
    end else begin
      slot_valid_q <= slot_valid_next;
      hit_ready    <= ~slot_valid_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_slot
    logic clk_slot;

    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (slot_take[p]),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      slot_data_q[p] <= hit_data[p];
    end
  end

  // Frame information, at most two frames open
  logic [1:0][13:0] info_q;
  logic [1:0]  info_count_q;
  logic        info_write_q;
  logic        info_read_q;
  logic        head_parity;
  logic [3:0]  head_flags;
  logic [8:0]  head_lines;
  logic        info_pop;

  assign head_parity = info_q[info_read_q][13];
  assign head_flags  = info_q[info_read_q][12:9];
  assign head_lines  = info_q[info_read_q][8:0];

  for (genvar i = 0; i < 2; i++) begin : g_info
    logic clk_info;

    clock_gate u_cg_info (
      .clk         (clk),
      .enable      (info_valid && (info_write_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_info)
    );

    always_ff @(posedge clk_info) begin
      info_q[i] <= {info_parity, info_flags, info_lines};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_count_q <= 2'd0;
      info_write_q <= 1'b0;
      info_read_q  <= 1'b0;
    end else begin
      info_count_q <= info_count_q + {1'b0, info_valid} - {1'b0, info_pop};
      if (info_valid) begin
        info_write_q <= !info_write_q;
      end
      if (info_pop) begin
        info_read_q <= !info_read_q;
      end
    end
  end

  // Round-robin choice among full slots
  logic [1:0] last_grant_q;
  logic [1:0] grant;
  logic       grant_found;
  logic [1:0] candidate;

  always_comb begin
    grant       = last_grant_q;
    grant_found = 1'b0;
    candidate   = last_grant_q;
    for (int i = 1; i <= 4; i++) begin
      candidate = last_grant_q + 2'(i);
      if (!grant_found && slot_valid_q[candidate]) begin
        grant       = candidate;
        grant_found = 1'b1;
      end
    end
  end

  // Tokens and hit counts by frame parity
  logic [3:0]  tokens_q [2];
  logic [18:0] hits_q [2];
  logic        output_free;
  logic        end_ready;
  logic        grant_token;
  logic        grant_parity;
  logic        take_token;
  logic        take_hit;

  assign output_free  = !write_valid || write_ready;
  assign end_ready    = (info_count_q != 2'd0) && (tokens_q[head_parity] == 4'b1111);
  assign grant_token  = slot_data_q[grant][47];
  assign grant_parity = slot_data_q[grant][46];
  assign take_token   = grant_found && grant_token;
  assign take_hit     = grant_found && !grant_token && output_free && !end_ready;
  assign info_pop     = output_free && end_ready;

  always_comb begin
    slot_release = 4'b0000;
    if (take_token || take_hit) begin
      slot_release[grant] = 1'b1;
    end
  end

  // Hits are counted one cycle after they are taken. A partition's token
  // reaches a slot at least two cycles after its last hit left that slot, so
  // every hit of a frame is counted before its end record is built.
  logic counted_q;
  logic counted_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant_q     <= 2'd3;
      tokens_q[0]      <= 4'b0000;
      tokens_q[1]      <= 4'b0000;
      hits_q[0]        <= 19'd0;
      hits_q[1]        <= 19'd0;
      counted_q        <= 1'b0;
      counted_parity_q <= 1'b0;
    end else begin
      if (take_token || take_hit) begin
        last_grant_q <= grant;
      end
      counted_q        <= take_hit;
      counted_parity_q <= grant_parity;
      // The frame two after the one being closed cannot be open yet, so the
      // clear and a new token or hit never meet on one parity.
      if (info_pop) begin
        tokens_q[head_parity] <= 4'b0000;
        hits_q[head_parity]   <= 19'd0;
      end
      if (take_token) begin
        tokens_q[grant_parity][grant] <= 1'b1;
      end
      if (counted_q && !counted_parity_q) begin
        hits_q[0] <= hits_q[0] + 19'd1;
      end
      if (counted_q && counted_parity_q) begin
        hits_q[1] <= hits_q[1] + 19'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (output_free) begin
      write_valid <= end_ready || take_hit;
    end
  end

  logic clk_write_data;

  clock_gate u_cg_write_data (
    .clk         (clk),
    .enable      (info_pop || take_hit),
    .test_enable (scan_en),
    .gated_clk   (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    if (info_pop) begin
      write_data <= {1'b1, head_parity, head_flags, head_lines, 14'd0, hits_q[head_parity]};
    end else begin
      write_data <= slot_data_q[grant];
    end
  end

  // Frame closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_closed <= 1'b0;
      closed_flags <= 4'd0;
    end else begin
      frame_closed <= write_valid && write_ready && write_data[47];
      closed_flags <= write_data[45:42];
    end
  end

  assign idle = (slot_valid_q == 4'b0000) && (info_count_q == 2'd0) && !write_valid;

endmodule
