// Release 2.0's scan_clocking (rtl/top/scan_clocking.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// Shift slot counter and the five clock gates of the partitions and the top
module scan_clocking (
  input  logic clk,
  input  logic scan_en,
  output logic shift_clk0,
  output logic shift_clk1,
  output logic shift_clk2,
  output logic shift_clk3,
  output logic shift_clk_top
);

  // The counter has no reset and is not scanned. It is held in slot 0 while
  // scan_en is low, so every shift burst starts with u_part0 and the top.
  logic [1:0] slot_q;

  always_ff @(posedge clk) begin
    if (!scan_en) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  // Gate enables, all open outside shift
  logic enable_part0;
  logic enable_part1;
  logic enable_part2;
  logic enable_part3;

  assign enable_part0 = !scan_en || (slot_q == 2'd0);
  assign enable_part1 = !scan_en || (slot_q == 2'd1);
  assign enable_part2 = !scan_en || (slot_q == 2'd2);
  assign enable_part3 = !scan_en || (slot_q == 2'd3);

  clock_gate u_gate_part0 (
    .clk         (clk),
    .enable      (enable_part0),
    .test_enable (1'b0),
    .gated_clk   (shift_clk0)
  );

  clock_gate u_gate_part1 (
    .clk         (clk),
    .enable      (enable_part1),
    .test_enable (1'b0),
    .gated_clk   (shift_clk1)
  );

  clock_gate u_gate_part2 (
    .clk         (clk),
    .enable      (enable_part2),
    .test_enable (1'b0),
    .gated_clk   (shift_clk2)
  );

  clock_gate u_gate_part3 (
    .clk         (clk),
    .enable      (enable_part3),
    .test_enable (1'b0),
    .gated_clk   (shift_clk3)
  );

  // The top's own registers shift with u_part0
  clock_gate u_gate_top (
    .clk         (clk),
    .enable      (enable_part0),
    .test_enable (1'b0),
    .gated_clk   (shift_clk_top)
  );

endmodule
