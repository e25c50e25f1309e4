// Scan lockup latch, open while the launching clock is low
module scan_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  sg13g2_dllrq_1 u_latch (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
