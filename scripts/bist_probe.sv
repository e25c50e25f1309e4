// Times of the BIST handshake in the bench's bist run, one line per event, for the BIST tables.
// Each level change is reported when it happens, and a TAP action at the edge that takes it.
module bist_core_probe (
  input logic       clk,
  input logic       request,
  input logic       bist_mode,
  input logic       bist_run,
  input logic [3:0] part_done,
  input logic       queue_done,
  input logic       tap_done,
  input logic       hold_q
);

  realtime last_edge = 0;
  int edges = 0;
  bit finished = 1'b0;

  task automatic event_line(string name);
    $display("BIST EVENT %s time_ns=%0.3f", name, $realtime);
  endtask

  always @(posedge clk) begin
    if (edges == 2)
      $display("BIST EVENT clock period_ns=%0.3f", $realtime - last_edge);
    if (edges < 3)
      edges++;
    last_edge = $realtime;
  end

  always @(posedge request) event_line("core_request");
  always @(posedge bist_mode) event_line("core_mode");
  always @(posedge bist_run) event_line("core_run");
  always @(posedge (part_done == 4'b1111)) event_line("partitions_done");
  always @(posedge queue_done) event_line("queue_done");
  always @(posedge tap_done) begin
    event_line("core_done");
    finished = 1'b1;
  end

  // hold_q also falls from X at the start of the run
  always @(negedge hold_q) begin
    if (finished)
      event_line("core_release");
    finished = 1'b0;
  end

endmodule

module bist_tap_probe (
  input logic       tck,
  input logic       start_write,
  input logic       busy,
  input logic       bist_request,
  input logic       done_flag_q,
  input logic [3:0] state_q,
  input logic [3:0] instruction_q
);

  logic read_pending = 1'b0;

  task automatic event_line(string name);
    $display("BIST EVENT %s time_ns=%0.3f", name, $realtime);
  endtask

  always @(posedge bist_request) event_line("tap_request");

  always @(posedge done_flag_q) begin
    event_line("tap_done");
    read_pending = 1'b1;
  end

  // The update stage acts on the falling edge of tck in Update-DR
  always @(negedge tck) begin
    if (start_write && !busy)
      event_line("tap_update");
  end

  // Capture-DR is state 4'h6 and MBIST_STAT is 4'b1001: the first capture of done after a BIST
  always @(posedge tck) begin
    if (read_pending && (state_q == 4'h6) && (instruction_q == 4'b1001) && done_flag_q) begin
      event_line("tap_read");
      read_pending = 1'b0;
    end
  end

endmodule

bind bist_control bist_core_probe u_bist_core_probe (.*);
bind jtag_tap bist_tap_probe u_bist_tap_probe (.*);
