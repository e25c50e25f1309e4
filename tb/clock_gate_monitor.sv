// Clock-gate monitor, bound into every clock_gate: clock edges, enabled edges and gated pulses

// The partition bench compiles its clock-gate checks when this file comes ahead of it
`define CLOCK_GATE_CHECKS

package clock_gate_monitor_pkg;

  // One entry a monitored gate, in the order in which the monitors start. The counts are
  // published at each falling edge of clk, so they cover every rising edge before it.
  string   gate_path [$];
  longint  gate_edges [$];
  longint  gate_enabled [$];
  longint  gate_pulses [$];
  longint  gate_unknown [$];
  longint  gate_mismatches [$];
  realtime gate_first_mismatch [$];

  function automatic int add_gate(string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    gate_enabled.push_back(0);
    gate_pulses.push_back(0);
    gate_unknown.push_back(0);
    gate_mismatches.push_back(0);
    gate_first_mismatch.push_back(0.0);
    return gate_path.size() - 1;
  endfunction

  function automatic int find_gate(string path);
    foreach (gate_path[i])
      if (gate_path[i] == path)
        return i;
    return -1;
  endfunction

endpackage

module clock_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import clock_gate_monitor_pkg::*;

  int index = -1;
  longint edges = 0;
  longint enabled = 0;
  longint pulses = 0;
  longint unknown = 0;
  bit open = 1'b0;
  bit pulsed = 1'b0;

  // register the gate under its own path, without this instance's name
  initial begin
    string path;
    int cut;
    path = $sformatf("%m");
    cut = path.len() - 1;
    while (cut > 0 && path[cut] != ".")
      cut--;
    index = add_gate(path.substr(0, cut - 1));
  end

  // The latch of the gate closes as clk rises, so the enable read in the rising edge's active
  // region is the value that it holds for the high phase. Counting starts at the first edge with
  // a known enable: the core reset reaches the gates only at the first edge of clk.
  bit started = 1'b0;

  always @(posedge clk) begin
    started |= !$isunknown(enable | test_enable);
    if (started) begin
      edges++;
      open = (enable | test_enable) === 1'b1;
      if (open)
        enabled++;
      if ($isunknown(enable | test_enable))
        unknown++;
    end
  end

  always @(posedge gated_clk)
    if (gated_clk === 1'b1)
      pulsed = 1'b1;

  // Cycle check and publication. A pulse is counted here rather than at its edge, which comes in
  // the same time step as the edge of clk that starts the count.
  always @(negedge clk) begin
    if (started) begin
      pulses += pulsed;
      if (pulsed != open) begin
        if (gate_mismatches[index] == 0) begin
          gate_first_mismatch[index] = $realtime;
          $display("MONITOR %s: %s at %0t", gate_path[index],
                   pulsed ? "pulse without an enabled edge" : "no pulse at an enabled edge", $realtime);
        end
        gate_mismatches[index]++;
      end
    end
    pulsed = 1'b0;
    gate_edges[index] = edges;
    gate_enabled[index] = enabled;
    gate_pulses[index] = pulses;
    gate_unknown[index] = unknown;
  end

endmodule
