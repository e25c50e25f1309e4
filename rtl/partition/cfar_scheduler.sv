// Lane schedule: the window advances one cell every STEP cycles and the next
// lane in turn takes the cell under test, so lanes finish in cell order. An
// advance waits until the hit FIFO can hold a record from every busy lane plus
// two marker tokens, which keeps record writes from ever blocking. Tokens go
// into the FIFO in the cycles between lane results.
module cfar_scheduler #(
  parameter int LANES = 4,
  parameter int STEP  = 5,
  parameter int DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // hit FIFO
  input  logic [$clog2(DEPTH+1)-1:0]  occupancy,
  output logic                        write_valid,
  output logic [47:0]                 write_data,

  // lanes
  input  logic [LANES-1:0]            lane_busy,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0]            lane_hit,
  input  logic [LANES-1:0]            lane_last,
  input  logic [LANES-1:0][47:0]      lane_record,
  output logic [LANES-1:0]            lane_start,

  // window and line order
  input  logic                        cut_valid,
  input  logic                        marker_due,
  input  logic                        marker_parity,
  output logic [3:0]                  timer,
  output logic                        advance,
  output logic                        line_retire,
  output logic                        token_written
);

  localparam int CW = $clog2(DEPTH + 1);
  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int BW = $clog2(LANES + 1);

  // FIFO credit
  logic [BW-1:0] busy_count;
  logic          room;

  always_comb begin
    busy_count = '0;
    for (int i = 0; i < LANES; i++) begin
      busy_count = busy_count + BW'(lane_busy[i]);
    end
  end

  assign room = ({1'b0, occupancy} + (CW+1)'(busy_count)) <= (CW+1)'(DEPTH - 3);

  // step timer, held at STEP while stalled
  assign advance = (timer >= 4'(STEP - 1)) & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 4'(STEP);
    end else if (advance) begin
      timer <= 4'd0;
    end else if (timer < 4'(STEP)) begin
      timer <= timer + 4'd1;
    end
  end

  // lanes in turn
  logic [LW-1:0] next_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (advance && cut_valid) begin
      next_lane <= (next_lane == LW'(LANES - 1)) ? '0 : next_lane + LW'(1);
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_start[i] = advance & cut_valid & (next_lane == LW'(i));
    end
  end

  // results in cell order, tokens in between
  logic        result_valid;
  logic        result_hit;
  logic        result_last;
  logic [47:0] result_record;

  always_comb begin
    result_valid  = 1'b0;
    result_hit    = 1'b0;
    result_last   = 1'b0;
    result_record = 48'd0;
    for (int i = 0; i < LANES; i++) begin
      result_valid  = result_valid | lane_valid[i];
      result_hit    = result_hit | (lane_valid[i] & lane_hit[i]);
      result_last   = result_last | (lane_valid[i] & lane_last[i]);
      result_record = result_record | (lane_record[i] & {48{lane_valid[i]}});
    end
  end

  assign token_written = marker_due & ~result_valid & (occupancy < CW'(DEPTH));
  assign line_retire   = result_valid & result_last;
  assign write_valid   = result_hit | token_written;
  assign write_data    = token_written ? {1'b1, marker_parity, 46'd0} : result_record;

  // Checks are armed once a reset has been seen at a clock edge. From a random power-up state the
  // first edges can come before the reset has reached these registers through the synchronizers.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (lane_valid & (lane_valid - LANES'(1))) == '0)
    else $error("cfar_scheduler: two lanes finished in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (lane_start & lane_busy & ~lane_valid) == '0)
    else $error("cfar_scheduler: snapshot into a busy lane");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !result_hit || (occupancy < CW'(DEPTH)))
    else $error("cfar_scheduler: record with no room in the hit FIFO");

endmodule
