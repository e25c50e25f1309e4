// Selection lane: finds the k-th smallest reference cell of one window and
// makes the record for its cell under test, in a fixed slot of 20 cycles.
// A pass takes two cycles: the first compares the chosen cells with three
// pivots and counts them, the second picks the quarter that holds the k-th
// value. The first pass is seeded around the lane's previous result, and
// every later pass works on an aligned block, so its pivots need no adder.
module cfar_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // snapshot
  input  logic              start,
  input  logic [11:0][15:0] lead_cells,
  input  logic [11:0][15:0] lag_cells,
  input  logic [15:0]       cut_value,
  input  logic [1:0]        window,
  input  logic [4:0]        rank_full,
  input  logic [3:0]        rank_half,
  input  logic [7:0]        scale,
  input  logic [3:0]        seed_span,
  input  logic [7:0]        line_index,
  input  logic [9:0]        cell_index,
  input  logic              parity,

  // result
  output logic              busy,
  output logic              result_valid,
  output logic              result_hit,
  output logic              result_last,
  output logic [47:0]       result_record
);

  localparam int SLOT = 20;

  // snapshot registers
  logic [11:0][15:0] lead_q;
  logic [11:0][15:0] lag_q;
  logic [15:0]       cut_q;
  logic [1:0]        window_q;
  logic [4:0]        rank_q;
  logic [7:0]        scale_q;
  logic [7:0]        line_q;
  logic [9:0]        cell_q;
  logic              parity_q;

  // search state
  logic [4:0]  slot;
  logic        compare_phase;
  logic        seeded;
  logic        done;
  logic [15:0] pivot1;
  logic [15:0] pivot2;
  logic [15:0] pivot3;
  logic [15:0] low;
  logic [15:0] mask_high;
  logic [15:0] mask_low;
  logic [15:0] seed_mask_high;
  logic [15:0] seed_mask_low;
  logic [3:0]  lead_count1;
  logic [3:0]  lead_count2;
  logic [3:0]  lead_count3;
  logic [3:0]  lag_count1;
  logic [3:0]  lag_count2;
  logic [3:0]  lag_count3;

  // rank of the chosen window
  logic        use_lead;
  logic        use_lag;
  logic [4:0]  rank_start;

  assign use_lead = (window != 2'd2);
  assign use_lag  = (window != 2'd1);

  always_comb begin
    if (window == 2'd0) begin
      if (rank_full == 5'd0) begin
        rank_start = 5'd1;
      end else if (rank_full > 5'd24) begin
        rank_start = 5'd24;
      end else begin
        rank_start = rank_full;
      end
    end else begin
      if (rank_half == 4'd0) begin
        rank_start = 5'd1;
      end else if (rank_half > 4'd12) begin
        rank_start = 5'd12;
      end else begin
        rank_start = {1'b0, rank_half};
      end
    end
  end

  // Seeded pivots around the previous result, which stays in low. This is the
  // only carry chain of the lane, so it gets a cycle of its own: the pivots
  // are registered while the lane waits, from the previous result and the
  // seed span, which hold still for at least two cycles before a snapshot.
  logic [16:0] seed_step;
  logic [15:0] seed_base;
  logic [15:0] seed_below;
  logic [16:0] seed_above_sum;
  logic [15:0] seed_above;
  logic [15:0] seed_base_q;
  logic [15:0] seed_below_q;
  logic [15:0] seed_above_q;
  logic [15:0] seed_high_q;

  assign seed_step      = 17'd1 << seed_span;
  assign seed_base      = low & ~(seed_step[15:0] - 16'd1);
  assign seed_below     = (seed_base == 16'd0) ? 16'd0 : (seed_base - seed_step[15:0]);
  assign seed_above_sum = {1'b0, seed_base} + seed_step;
  assign seed_above     = seed_above_sum[16] ? 16'hFFFF : seed_above_sum[15:0];

  logic clk_seed;

  clock_gate u_cg_seed (
    .clk         (clk),
    .enable      (done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_seed)
  );

  always_ff @(posedge clk_seed or negedge rst_n) begin
    if (!rst_n) begin
      seed_base_q  <= 16'd0;
      seed_below_q <= 16'd0;
      seed_above_q <= 16'd1;
      seed_high_q  <= 16'd0;
    end else begin
      seed_base_q  <= seed_base;
      seed_below_q <= seed_below;
      seed_above_q <= seed_above;
      seed_high_q  <= seed_step[16:1];
    end
  end

  // pass, first cycle: comparators and counts by half
  logic [11:0] lead_below1;
  logic [11:0] lead_below2;
  logic [11:0] lead_below3;
  logic [11:0] lag_below1;
  logic [11:0] lag_below2;
  logic [11:0] lag_below3;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      lead_below1[i] = (lead_q[i] < pivot1);
      lead_below2[i] = (lead_q[i] < pivot2);
      lead_below3[i] = (lead_q[i] < pivot3);
      lag_below1[i]  = (lag_q[i] < pivot1);
      lag_below2[i]  = (lag_q[i] < pivot2);
      lag_below3[i]  = (lag_q[i] < pivot3);
    end
  end

  // Twelve-input count as a shallow tree: four full adders, then two small adds.
  function automatic logic [3:0] count12(input logic [11:0] bits);
    logic [1:0] group0;
    logic [1:0] group1;
    logic [1:0] group2;
    logic [1:0] group3;
    logic [2:0] pair0;
    logic [2:0] pair1;
    group0 = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
    group1 = {1'b0, bits[3]} + {1'b0, bits[4]} + {1'b0, bits[5]};
    group2 = {1'b0, bits[6]} + {1'b0, bits[7]} + {1'b0, bits[8]};
    group3 = {1'b0, bits[9]} + {1'b0, bits[10]} + {1'b0, bits[11]};
    pair0  = {1'b0, group0} + {1'b0, group1};
    pair1  = {1'b0, group2} + {1'b0, group3};
    return {1'b0, pair0} + {1'b0, pair1};
  endfunction

  // pass, second cycle: count test and next block
  logic        below1;
  logic        below2;
  logic        below3;
  logic        outer;
  logic        quarter_high;
  logic        quarter_odd;
  logic [15:0] low_next;
  logic [15:0] mask_high_next;
  logic [15:0] mask_low_next;

  assign below1 = ({1'b0, lead_count1} + {1'b0, lag_count1}) >= rank_q;
  assign below2 = ({1'b0, lead_count2} + {1'b0, lag_count2}) >= rank_q;
  assign below3 = ({1'b0, lead_count3} + {1'b0, lag_count3}) >= rank_q;

  assign outer        = below1 | ~below3;
  assign quarter_high = ~below2;
  assign quarter_odd  = (~below1 & below2) | ~below3;

  always_comb begin
    if (seeded) begin
      if (outer) begin
        low_next       = 16'h0000;
        mask_high_next = 16'h8000;
        mask_low_next  = 16'h4000;
      end else begin
        low_next       = below2 ? pivot1 : pivot2;
        mask_high_next = seed_mask_high;
        mask_low_next  = seed_mask_low;
      end
    end else begin
      low_next       = low | (quarter_high ? mask_high : 16'h0000) | (quarter_odd ? mask_low : 16'h0000);
      mask_high_next = mask_high >> 2;
      mask_low_next  = mask_low >> 2;
    end
  end

  // slot sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      slot          <= 5'd0;
      compare_phase <= 1'b1;
      seeded        <= 1'b0;
      done          <= 1'b1;
    end else if (start) begin
      busy          <= 1'b1;
      slot          <= 5'd0;
      compare_phase <= 1'b1;
      seeded        <= 1'b1;
      done          <= 1'b0;
    end else if (busy) begin
      if (slot == 5'(SLOT - 1)) begin
        busy <= 1'b0;
      end
      slot <= slot + 5'd1;
      if (!done) begin
        compare_phase <= ~compare_phase;
        if (!compare_phase) begin
          seeded <= 1'b0;
          done   <= (mask_high_next == 16'h0000);
        end
      end
    end
  end

  // snapshot
  logic clk_snapshot;

  clock_gate u_cg_snapshot (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      lead_q         <= '0;
      lag_q          <= '0;
      cut_q          <= 16'd0;
      window_q       <= 2'd0;
      rank_q         <= 5'd1;
      scale_q        <= 8'd0;
      line_q         <= 8'd0;
      cell_q         <= 10'd0;
      parity_q       <= 1'b0;
      seed_mask_high <= 16'd0;
      seed_mask_low  <= 16'd0;
    end else begin
      // Cells outside the chosen half become 0xFFFF, which is never below a pivot.
      for (int i = 0; i < 12; i++) begin
        lead_q[i] <= lead_cells[i] | {16{~use_lead}};
        lag_q[i]  <= lag_cells[i] | {16{~use_lag}};
      end
      cut_q          <= cut_value;
      window_q       <= window;
      rank_q         <= rank_start;
      scale_q        <= scale;
      line_q         <= line_index;
      cell_q         <= cell_index;
      parity_q       <= parity;
      seed_mask_high <= seed_high_q;
      seed_mask_low  <= seed_high_q >> 1;
    end
  end

  // pivots and counts
  logic step_phase;
  logic count_phase;
  logic clk_pivot;
  logic clk_step;
  logic clk_count;

  assign step_phase  = busy & ~done & ~compare_phase & ~start;
  assign count_phase = busy & ~done & compare_phase & ~start;

  clock_gate u_cg_pivot (
    .clk         (clk),
    .enable      (start | step_phase | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pivot)
  );

  clock_gate u_cg_step (
    .clk         (clk),
    .enable      (step_phase | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (count_phase | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_pivot or negedge rst_n) begin
    if (!rst_n) begin
      pivot1 <= 16'd0;
      pivot2 <= 16'd0;
      pivot3 <= 16'd0;
    end else if (start) begin
      pivot1 <= seed_below_q;
      pivot2 <= seed_base_q;
      pivot3 <= seed_above_q;
    end else begin
      pivot1 <= low_next | mask_low_next;
      pivot2 <= low_next | mask_high_next;
      pivot3 <= low_next | mask_high_next | mask_low_next;
    end
  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      low       <= 16'd0;
      mask_high <= 16'd0;
      mask_low  <= 16'd0;
    end else begin
      low       <= low_next;
      mask_high <= mask_high_next;
      mask_low  <= mask_low_next;
    end
  end

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      lead_count1 <= 4'd0;
      lead_count2 <= 4'd0;
      lead_count3 <= 4'd0;
      lag_count1  <= 4'd0;
      lag_count2  <= 4'd0;
      lag_count3  <= 4'd0;
    end else begin
      lead_count1 <= count12(lead_below1);
      lead_count2 <= count12(lead_below2);
      lead_count3 <= count12(lead_below3);
      lag_count1  <= count12(lag_below1);
      lag_count2  <= count12(lag_below2);
      lag_count3  <= count12(lag_below3);
    end
  end

  // threshold test, product registered in cycle 18 and compared in cycle 19
  logic [23:0] threshold;
  logic        clk_threshold;

  clock_gate u_cg_threshold (
    .clk         (clk),
    .enable      ((busy && slot == 5'(SLOT - 2)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_threshold)
  );

  always_ff @(posedge clk_threshold or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 24'd0;
    end else begin
      threshold <= low * scale_q;
    end
  end

  // record
  assign result_valid  = busy && (slot == 5'(SLOT - 1));
  assign result_hit    = ({4'd0, cut_q, 4'd0} > threshold);
  assign result_last   = (cell_q == 10'd1023);
  assign result_record = {1'b0, parity_q, line_q, cell_q, window_q, cut_q, low[15:6]};

  // Checks are armed once a reset has been seen at a clock edge. From a random power-up state the
  // first edges can come before the reset has reached these registers through the synchronizers.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // Pass n ends at the close of slot cycle 2n-1, so being done by cycle 18
  // means that the selection took at most nine passes.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(busy && slot == 5'(SLOT - 2)) || done)
    else $error("cfar_lane: selection took more than nine passes");

  // the registered seed must match its inputs at the snapshot
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !start || (done && seed_below_q == seed_below && seed_base_q == seed_base && seed_above_q == seed_above && seed_high_q == seed_step[16:1]))
    else $error("cfar_lane: seed inputs changed just before a snapshot");

endmodule
