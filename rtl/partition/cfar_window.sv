// Sliding window over the continuous cell stream, one cell per step. Position 0
// takes the newest cell, the lanes' cell under test sits at position 15 and
// the variability unit works one position ahead of it, at 14, so the window
// holds 30 cells. Gaps in the stream enter as zero cells marked invalid, and
// each line's index and configuration follow its first cell to 14 and 15.
module cfar_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  // next cell of the stream
  input  logic              cell_valid,
  input  logic [15:0]       cell_value,
  input  logic              cell_first,
  input  logic              cell_buffer,

  // line copies kept with the two buffers
  input  logic [45:0]       buffer_meta0,
  input  logic [45:0]       buffer_meta1,

  // lane snapshot
  output logic [11:0][15:0] lead_cells,
  output logic [11:0][15:0] lag_cells,
  output logic [15:0]       cut_value,
  output logic              cut_valid,
  output logic [9:0]        cut_cell,
  output logic [7:0]        cut_line,
  output logic              cut_parity,
  output logic [4:0]        cut_rank_full,
  output logic [3:0]        cut_rank_half,
  output logic [7:0]        cut_scale,
  output logic [3:0]        cut_seed_span,

  // variability unit taps, and the lag cell that leaves at the next shift
  output logic [15:0]       lead_enter,
  output logic [15:0]       lead_leave,
  output logic [15:0]       lag_enter,
  output logic [15:0]       lag_leave_next,
  output logic [7:0]        centre_vi_limit,
  output logic [7:0]        centre_mr_limit
);

  localparam int CELLS  = 30;
  localparam int CUT    = 15;
  localparam int CENTRE = 14;

  logic [CELLS-1:0][15:0] cells;
  logic [CUT:0]           valid;
  logic [CUT:0]           first;
  logic [CENTRE:0]        buffer;
  logic [9:0]             centre_cell;

  // shift
  logic clk_shift;
  logic clk_centre;
  logic clk_cut;

  clock_gate u_cg_shift (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  clock_gate u_cg_centre (
    .clk         (clk),
    .enable      ((advance & first[CENTRE-1]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_centre)
  );

  clock_gate u_cg_cut (
    .clk         (clk),
    .enable      ((advance & first[CENTRE]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_cut)
  );

  always_ff @(posedge clk_shift or negedge rst_n) begin
    if (!rst_n) begin
      cells       <= '0;
      valid       <= '0;
      first       <= '0;
      buffer      <= '0;
      centre_cell <= 10'd0;
      cut_cell    <= 10'd0;
    end else begin
      cells       <= {cells[CELLS-2:0], cell_valid ? cell_value : 16'd0};
      valid       <= {valid[CUT-1:0], cell_valid};
      first       <= {first[CUT-1:0], cell_valid & cell_first};
      buffer      <= {buffer[CENTRE-1:0], cell_buffer};
      centre_cell <= first[CENTRE-1] ? 10'd0 : centre_cell + 10'd1;
      cut_cell    <= centre_cell;
    end
  end

  // line of the centre cell
  logic [15:0] centre_limits;
  logic [29:0] cut_fields;

  assign centre_limits = buffer[CENTRE-1] ? buffer_meta1[32:17] : buffer_meta0[32:17];
  assign cut_fields    = buffer[CENTRE] ? {buffer_meta1[45:33], buffer_meta1[16:0]} : {buffer_meta0[45:33], buffer_meta0[16:0]};

  always_ff @(posedge clk_centre or negedge rst_n) begin
    if (!rst_n) begin
      centre_vi_limit <= 8'd0;
      centre_mr_limit <= 8'd0;
    end else begin
      centre_vi_limit <= centre_limits[7:0];
      centre_mr_limit <= centre_limits[15:8];
    end
  end

  // line of the cell under test
  always_ff @(posedge clk_cut or negedge rst_n) begin
    if (!rst_n) begin
      cut_line      <= 8'd0;
      cut_parity    <= 1'b0;
      cut_rank_full <= 5'd0;
      cut_rank_half <= 4'd0;
      cut_scale     <= 8'd0;
      cut_seed_span <= 4'd0;
    end else begin
      cut_line      <= cut_fields[29:22];
      cut_parity    <= cut_fields[21];
      cut_seed_span <= cut_fields[20:17];
      cut_scale     <= cut_fields[16:9];
      cut_rank_half <= cut_fields[8:5];
      cut_rank_full <= cut_fields[4:0];
    end
  end

  // taps
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      lead_cells[i] = cells[CUT-14+i];
      lag_cells[i]  = cells[CUT+3+i];
    end
  end

  assign cut_value  = cells[CUT];
  assign cut_valid  = valid[CUT];
  assign lead_enter = cells[0];
  assign lead_leave = cells[12];
  assign lag_enter  = cells[CENTRE+3];
  assign lag_leave_next = cells[CELLS-2];

endmodule
