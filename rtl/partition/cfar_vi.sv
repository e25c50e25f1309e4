// Variability-index unit: picks the full window or one half for the cell one
// position ahead of the lanes' cell under test. We keep running sums and sums
// of squares of both halves over the continuous cell stream, adding the cell
// that enters a half and subtracting the one that leaves it. One squarer for
// cells, one for sums and one limit multiplier are shared over the step by a
// schedule on the step timer, each fed from operand registers.
module cfar_vi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [3:0]  timer,

  // window taps after the shift, and the cell that leaves next
  input  logic [15:0] lead_enter,
  input  logic [15:0] lead_leave,
  input  logic [15:0] lag_enter,
  input  logic [15:0] lag_leave_next,

  // configuration of the centre cell's line, and index of the cell under test
  input  logic [7:0]  vi_limit,
  input  logic [7:0]  mr_limit,
  input  logic [9:0]  cut_cell,

  output logic [1:0]  choice
);

  // running sums
  logic [19:0] lead_sum;
  logic [19:0] lag_sum;
  logic [35:0] lead_squares;
  logic [35:0] lag_squares;
  logic [19:0] lead_sum_next;
  logic [19:0] lag_sum_next;
  logic [15:0] lag_leave;

  assign lead_sum_next = lead_sum + {4'd0, lead_enter} - {4'd0, lead_leave};
  assign lag_sum_next  = lag_sum + {4'd0, lag_enter} - {4'd0, lag_leave};

  // operands and products
  logic [15:0] cell_operand;
  logic [19:0] sum_operand;
  logic [39:0] scaled_operand;
  logic [7:0]  limit_operand;
  logic [31:0] square;
  logic [39:0] sum_square;
  logic [47:0] scaled;

  // test results
  logic        lead_variable;
  logic        lag_variable;
  logic        means_differ;
  logic        lag_larger;

  logic [19:0] sum_min;
  logic [19:0] sum_max;

  assign sum_min = (lag_sum < lead_sum) ? lag_sum : lead_sum;
  assign sum_max = (lag_sum < lead_sum) ? lead_sum : lag_sum;

  // 12 * 16 * Q, the left side of the variability test
  function automatic logic [43:0] times192(input logic [35:0] value);
    return {1'b0, value, 7'd0} + {2'd0, value, 6'd0};
  endfunction

  // Schedule by step cycle t. Cell squares: lag leaving (t0), lag entering
  // (t1), lead leaving (t2), lead entering (t3), each added one cycle later.
  // Sum squares in t1 and t2, limit products in t2, t3 and t0 of the next
  // step, tests in t3, t0 and t1, and the choice in t2 of the next step.
  // Each register group has its own clock gate, opened in its cycles of the
  // schedule.
  logic t0;
  logic t1;
  logic t2;
  logic t3;

  assign t0 = (timer == 4'd0);
  assign t1 = (timer == 4'd1);
  assign t2 = (timer == 4'd2);
  assign t3 = (timer == 4'd3);

  logic clk_leave;
  logic clk_cell;
  logic clk_square;
  logic clk_sums;
  logic clk_sum_operand;
  logic clk_lead_squares;
  logic clk_lag_squares;
  logic clk_scaled;
  logic clk_scaled_operand;

  clock_gate u_cg_leave (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_leave)
  );

  clock_gate u_cg_cell (
    .clk         (clk),
    .enable      (advance | t0 | t1 | t2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_cell)
  );

  clock_gate u_cg_square (
    .clk         (clk),
    .enable      ((timer < 4'd4) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_square)
  );

  clock_gate u_cg_sums (
    .clk         (clk),
    .enable      (t0 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sums)
  );

  clock_gate u_cg_sum_operand (
    .clk         (clk),
    .enable      (t0 | t1 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sum_operand)
  );

  clock_gate u_cg_lead_squares (
    .clk         (clk),
    .enable      (t0 | t3 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lead_squares)
  );

  clock_gate u_cg_lag_squares (
    .clk         (clk),
    .enable      (t1 | t2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lag_squares)
  );

  clock_gate u_cg_scaled (
    .clk         (clk),
    .enable      (t0 | t2 | t3 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_scaled)
  );

  clock_gate u_cg_scaled_operand (
    .clk         (clk),
    .enable      (t1 | t2 | t3 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_scaled_operand)
  );

  // leaving lag cell
  always_ff @(posedge clk_leave or negedge rst_n) begin
    if (!rst_n) begin
      lag_leave <= 16'd0;
    end else begin
      lag_leave <= lag_leave_next;
    end
  end

  // cell squares
  always_ff @(posedge clk_cell or negedge rst_n) begin
    if (!rst_n) begin
      cell_operand <= 16'd0;
    end else if (t0) begin
      cell_operand <= lag_enter;
    end else if (t1) begin
      cell_operand <= lead_leave;
    end else if (t2) begin
      cell_operand <= lead_enter;
    end else begin
      cell_operand <= lag_leave_next;
    end
  end

  always_ff @(posedge clk_square or negedge rst_n) begin
    if (!rst_n) begin
      square <= 32'd0;
    end else begin
      square <= cell_operand * cell_operand;
    end
  end

  // running sums, and the lag test
  always_ff @(posedge clk_sums or negedge rst_n) begin
    if (!rst_n) begin
      lead_sum     <= 20'd0;
      lag_sum      <= 20'd0;
      lag_variable <= 1'b0;
    end else begin
      lead_sum     <= lead_sum_next;
      lag_sum      <= lag_sum_next;
      lag_variable <= ({4'd0, times192(lag_squares)} > scaled);
    end
  end

  always_ff @(posedge clk_sum_operand or negedge rst_n) begin
    if (!rst_n) begin
      sum_operand <= 20'd0;
    end else if (t0) begin
      sum_operand <= lag_sum_next;
    end else begin
      sum_operand <= lead_sum;
    end
  end

  // running sums of squares
  always_ff @(posedge clk_lead_squares or negedge rst_n) begin
    if (!rst_n) begin
      lead_squares <= 36'd0;
    end else if (t0) begin
      lead_squares <= lead_squares + {4'd0, square};
    end else begin
      lead_squares <= lead_squares - {4'd0, square};
    end
  end

  always_ff @(posedge clk_lag_squares or negedge rst_n) begin
    if (!rst_n) begin
      lag_squares   <= 36'd0;
      sum_square    <= 40'd0;
      limit_operand <= 8'd0;
    end else begin
      lag_squares   <= t1 ? lag_squares - {4'd0, square} : lag_squares + {4'd0, square};
      sum_square    <= sum_operand * sum_operand;
      limit_operand <= t1 ? mr_limit : vi_limit;
    end
  end

  // limit products
  always_ff @(posedge clk_scaled or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= 48'd0;
    end else begin
      scaled <= scaled_operand * limit_operand;
    end
  end

  always_ff @(posedge clk_scaled_operand or negedge rst_n) begin
    if (!rst_n) begin
      scaled_operand <= 40'd0;
    end else if (t1) begin
      scaled_operand <= {20'd0, sum_min};
    end else begin
      scaled_operand <= sum_square;
    end
  end

  // lead and mean tests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_variable <= 1'b0;
      means_differ  <= 1'b0;
      lag_larger    <= 1'b0;
    end else begin
      if (t1) begin
        lead_variable <= ({4'd0, times192(lead_squares)} > scaled);
      end
      if (t3) begin
        means_differ <= ({24'd0, sum_max, 4'd0} > scaled);
        lag_larger   <= (lead_sum < lag_sum);
      end
    end
  end

  // Choice for the previous centre cell, now under test. A half that reaches
  // past either end of the line is never used.
  logic lag_incomplete;
  logic lead_incomplete;

  assign lag_incomplete  = (cut_cell < 10'd14);
  assign lead_incomplete = (cut_cell > 10'd1009);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice <= 2'd0;
    end else if (timer == 4'd2) begin
      if (lag_incomplete) begin
        choice <= 2'd1;
      end else if (lead_incomplete) begin
        choice <= 2'd2;
      end else if (lag_variable != lead_variable) begin
        choice <= lag_variable ? 2'd1 : 2'd2;
      end else if (lag_variable) begin
        choice <= 2'd0;
      end else if (means_differ) begin
        choice <= lag_larger ? 2'd2 : 2'd1;
      end else begin
        choice <= 2'd0;
      end
    end
  end

endmodule
