#!/bin/bash
# Release 2.0's top RTL and the working tree's in lockstep under the top-level testbench.
# Usage: [REVISION=commit | CHANGED_TOP=folder] [OUT=folder] tests/release_2_0/lockstep.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/release_2_0_lockstep}
CHANGED_TOP=${CHANGED_TOP:-rtl/top}
REVISION=${REVISION:-}
PERIOD_NS=5.714
KIT=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(workload random cfgchange malformed bist reset_core reset_ring reset_tap reset_all reset_xfer restart golden)
fi

give_up() {
  echo "lockstep: $1"
  echo "LOCKSTEP FAIL"
  exit 1
}

TOP_MODULES="mag_input line_dealer hit_collector det_queue det_output config_ring jtag_tap queue_march bist_control scan_clocking dill_cfar"
rename_pattern=$(echo $TOP_MODULES | tr ' ' '|')

# Release 3.1 mended the TAP, which the directed TAP bench checks against release 3.0's. Both copies
# here take the compared top's TAP, so that the comparison names the differences of the status
# handshake alone.
SHARED_MODULES="jtag_tap"

rm -rf "$OUT"
mkdir -p "$OUT/release_2_0" "$OUT/release_2_1"

# The top RTL of a commit instead of the working tree's
if [ -n "$REVISION" ]; then
  mkdir -p "$OUT/rtl_top"
  for file in $(git ls-tree --name-only "$REVISION" rtl/top/) ; do
    git show "$REVISION:$file" > "$OUT/rtl_top/$(basename "$file")" || give_up "no $file at $REVISION"
  done
  [ -f "$OUT/rtl_top/dill_cfar.sv" ] || give_up "no top RTL at $REVISION"
  CHANGED_TOP=$OUT/rtl_top
fi

# Inputs
for module in $TOP_MODULES; do
  [ -f "tests/release_2_0/$module.sv" ] || give_up "missing tests/release_2_0/$module.sv"
done
for file in "$CHANGED_TOP/dill_cfar.sv" "$CHANGED_TOP/config_ring.sv" tb/dill_cfar_tb.sv designs/dill_cfar.json \
    "$KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$KIT/RM_IHPSG13_1P_256x48_c2_bm_bist.v"; do
  [ -f "$file" ] || give_up "missing $file"
done
command -v verilator > /dev/null || give_up "verilator not found"

# Status handshake registers that the monitor reads in each copy
for name in status_capture_q status_pending_q core_reset_ring status_ring_q status_held_q status_request_q; do
  grep -qw "$name" "$CHANGED_TOP/config_ring.sv" || give_up "no $name in $CHANGED_TOP/config_ring.sv"
done
for name in status_ring_q status_request_ring status_ack_q status_held_q status_request_q; do
  grep -qw "$name" tests/release_2_0/config_ring.sv || give_up "no $name in tests/release_2_0/config_ring.sv"
done

# Release 2.0's modules take a prefix, and the working tree's top is renamed
for module in $TOP_MODULES; do
  if [[ " $SHARED_MODULES " == *" $module "* ]]; then
    [ -f "$CHANGED_TOP/$module.sv" ] || give_up "missing $CHANGED_TOP/$module.sv"
    source_file=$CHANGED_TOP/$module.sv
    skip=1
  else
    source_file=tests/release_2_0/$module.sv
    skip=2
  fi
  tail -n +$skip "$source_file" |
    sed -E "s/\b($rename_pattern)\b( +(u_|#))/release_2_0_\1\2/; s/^module ($rename_pattern)\b/module release_2_0_\1/" \
    > "$OUT/release_2_0/$module.sv"
  grep -q "^module release_2_0_$module\b" "$OUT/release_2_0/$module.sv" || give_up "no module $module in $source_file"
done
sed -E 's/^module dill_cfar\b/module release_2_1_dill_cfar/' "$CHANGED_TOP/dill_cfar.sv" > "$OUT/release_2_1/dill_cfar.sv"
grep -q "^module release_2_1_dill_cfar" "$OUT/release_2_1/dill_cfar.sv" || give_up "no module dill_cfar in $CHANGED_TOP"
grep -q "^module release_2_0_dill_cfar" "$OUT/release_2_0/dill_cfar.sv" || give_up "no module dill_cfar in release 2.0"

ports=$(sed -n '/^module dill_cfar (/,/^);/p' "$CHANGED_TOP/dill_cfar.sv")
outputs=$(echo "$ports" | sed -nE 's/^ *output logic( \[[^]]*\])? +([a-z_0-9]+),?$/\2/p')
inputs=$(echo "$ports" | sed -nE 's/^ *input +logic( \[[^]]*\])? +([a-z_0-9]+),?$/\2/p')
echo "$outputs" | grep -qx ring_out || give_up "ring_out not found among the top's outputs"

# Wrapper in the testbench's place of dill_cfar
{
  echo "module dill_cfar ("
  echo "$ports" | sed '1d'
  echo
  for name in $outputs; do
    width=$(echo "$ports" | sed -nE "s/^ *output logic (\[[^]]*\]) +$name,?$/\1/p")
    echo "  logic $width release_2_1_$name;"
    echo "  logic $width release_2_0_$name;"
  done
  echo
  echo "  bit drive_2_0;"
  echo
  echo "  initial drive_2_0 = \$test\$plusargs(\"drive=2.0\");"
  echo
  for name in $outputs; do
    echo "  assign $name = drive_2_0 ? release_2_0_$name : release_2_1_$name;"
  done
  echo
  for release in 2_1 2_0; do
    echo "  release_${release}_dill_cfar u_release_$release ("
    connections=""
    for name in $inputs; do connections+="    .$name ($name),"$'\n'; done
    for name in $outputs; do connections+="    .$name (release_${release}_$name),"$'\n'; done
    echo -n "${connections%,$'\n'}"
    echo
    echo "  );"
    echo
  done
  cat <<'MONITOR'
  // Report state
  localparam int NEW = 0;
  localparam int OLD = 1;

  string run_name = "";
  string bench_copy;
  longint cycles = 0;
  longint checks = 0;
  int skipped = 0;
  int mismatches = 0;
  int named = 0;
  int named_checks = 0;
  int named_causes [3] = '{0, 0, 0};
  int unexplained = 0;
  logic shifted = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", run_name));
    bench_copy = drive_2_0 ? "2.0" : "2.1";
  end

  // Outputs are not compared from a scan shift until the next core reset
  always @(posedge scan_en or negedge rst_n) shifted = scan_en;

  always @(posedge clk)
    if (!shifted)
      cycles++;

  int unexplained_count [string];
  int unexplained_lines [string];
  realtime unexplained_first [string];
  realtime unexplained_last [string];

  function automatic void unexplained_line(realtime at, int count, string port, string values, string reason);
    unexplained += count;
    if (!unexplained_count.exists(port)) begin
      unexplained_count[port] = 0;
      unexplained_lines[port] = 0;
      unexplained_first[port] = at;
      unexplained_last[port] = at;
    end
    unexplained_count[port] += count;
    if (at < unexplained_first[port])
      unexplained_first[port] = at;
    if (at > unexplained_last[port])
      unexplained_last[port] = at;
    if (unexplained_lines[port] < 10)
      $display("LOCKSTEP UNEXPLAINED run=%s bench=%s at %0.1f ns %s: %s (%s)", run_name, bench_copy, at, port, values,
               reason);
    unexplained_lines[port]++;
  endfunction

  function automatic void monitor_fault(string message);
    unexplained_line($realtime, 1, "monitor", "the monitor's record is wrong", message);
  endfunction

  // Status handshake of each copy
  logic [23:0] status_ring [2];
  logic [39:0] ring_register [2];
  logic        ring_reset_n [2];
  logic        core_reset_n [2];
  logic        status_request [2];

  assign status_ring[NEW]    = u_release_2_1.u_config_ring.status_ring_q;
  assign status_ring[OLD]    = u_release_2_0.u_config_ring.status_ring_q;
  assign ring_register[NEW]  = u_release_2_1.u_config_ring.ring_q;
  assign ring_register[OLD]  = u_release_2_0.u_config_ring.ring_q;
  assign ring_reset_n[NEW]   = u_release_2_1.u_config_ring.ring_rst_n;
  assign ring_reset_n[OLD]   = u_release_2_0.u_config_ring.ring_rst_n;
  assign core_reset_n[NEW]   = u_release_2_1.u_config_ring.rst_n;
  assign core_reset_n[OLD]   = u_release_2_0.u_config_ring.rst_n;
  assign status_request[NEW] = u_release_2_1.u_config_ring.status_request_q;
  assign status_request[OLD] = u_release_2_0.u_config_ring.status_request_q;

  // Core resets and request rises. The start counts as a core reset at 0 ns, and a rise at 0 ns
  // comes from the random start state, so it is taken as older than that reset.
  realtime core_resets_new [$];
  realtime core_resets_old [$];
  bit      core_reset_open [2] = '{1'b1, 1'b1};
  realtime request_rises_new [$];
  realtime request_rises_old [$];

  initial begin
    core_resets_new.push_back(0.0);
    core_resets_old.push_back(0.0);
  end

  always @(negedge core_reset_n[NEW])
    if ($realtime > 0.0 && !core_reset_open[NEW]) begin
      core_reset_open[NEW] = 1'b1;
      core_resets_new.push_back($realtime);
    end

  always @(negedge core_reset_n[OLD])
    if ($realtime > 0.0 && !core_reset_open[OLD]) begin
      core_reset_open[OLD] = 1'b1;
      core_resets_old.push_back($realtime);
    end

  always @(posedge core_reset_n[NEW]) if ($realtime > 0.0) core_reset_open[NEW] = 1'b0;
  always @(posedge core_reset_n[OLD]) if ($realtime > 0.0) core_reset_open[OLD] = 1'b0;
  always @(posedge status_request[NEW]) request_rises_new.push_back($realtime > 0.0 ? $realtime : -1.0);
  always @(posedge status_request[OLD]) request_rises_old.push_back($realtime > 0.0 ? $realtime : -1.0);

  function automatic realtime latest_reset(realtime at);
    for (int i = core_resets_new.size() - 1; i >= 0; i--)
      if (core_resets_new[i] <= at)
        return core_resets_new[i];
    return 0.0;
  endfunction

  // The request that a synchronized copy answers is the one that was high when the synchronizer's
  // first flop sampled it, two ring edges before.
  function automatic realtime request_rise(int side, realtime sampled_at);
    if (side == NEW) begin
      for (int i = request_rises_new.size() - 1; i >= 0; i--)
        if (request_rises_new[i] < sampled_at)
          return request_rises_new[i];
    end else begin
      for (int i = request_rises_old.size() - 1; i >= 0; i--)
        if (request_rises_old[i] < sampled_at)
          return request_rises_old[i];
    end
    return -1.0;
  endfunction

  function automatic string rise_text(realtime rise);
    return rise < 0.0 ? "a request from the start state" : $sformatf("a request raised at %0.1f ns", rise);
  endfunction

  // Ring-side edges, sampled before the flops take them
  realtime     edge_times_new [$];
  realtime     edge_times_old [$];
  bit          edge_seen [2];
  realtime     edge_at [2];
  longint      edge_index [2];
  logic        edge_update [2];
  logic        edge_ring_reset_n [2];
  logic [23:0] edge_held [2];
  logic [23:0] edge_word [2];
  logic        edge_copy_old;
  logic [1:0]  edge_pending_new;
  logic        edge_core_reset_new;
  logic [23:0] edge_capture_new;
  logic [23:0] held_before_new;

  always @(posedge u_release_2_1.u_config_ring.ring_clk) begin
    edge_seen[NEW]         = 1'b1;
    edge_at[NEW]           = $realtime;
    edge_times_new.push_back($realtime);
    edge_index[NEW]        = edge_times_new.size() - 1;
    edge_update[NEW]       = u_release_2_1.u_config_ring.ring_update;
    edge_ring_reset_n[NEW] = u_release_2_1.u_config_ring.ring_rst_n;
    edge_held[NEW]         = u_release_2_1.u_config_ring.status_held_q;
    edge_word[NEW]         = u_release_2_1.u_config_ring.status_ring_q;
    edge_pending_new       = u_release_2_1.u_config_ring.status_pending_q;
    edge_core_reset_new    = u_release_2_1.u_config_ring.core_reset_ring;
    edge_capture_new       = u_release_2_1.u_config_ring.status_capture_q;
  end

  always @(posedge u_release_2_0.u_config_ring.ring_clk) begin
    edge_seen[OLD]         = 1'b1;
    edge_at[OLD]           = $realtime;
    edge_times_old.push_back($realtime);
    edge_index[OLD]        = edge_times_old.size() - 1;
    edge_update[OLD]       = u_release_2_0.u_config_ring.ring_update;
    edge_ring_reset_n[OLD] = u_release_2_0.u_config_ring.ring_rst_n;
    edge_held[OLD]         = u_release_2_0.u_config_ring.status_held_q;
    edge_word[OLD]         = u_release_2_0.u_config_ring.status_ring_q;
    edge_copy_old          = u_release_2_0.u_config_ring.status_request_ring && !u_release_2_0.u_config_ring.status_ack_q;
  end

  // Status word history: copies in release 2.0, captures with their fate in release 2.1
  localparam int PENDING = 0;
  localparam int SHOWN = 1;
  localparam int DROPPED = 2;
  localparam int CLEARED = 3;

  typedef struct {
    longint      edge_number;
    realtime     at;
    logic [23:0] word;
    realtime     rise;
  } copy_t;

  typedef struct {
    longint      edge_number;
    realtime     at;
    logic [23:0] word;
    realtime     rise;
    int          fate;
    longint      fate_edge;
    realtime     fate_at;
  } capture_t;

  copy_t    copies [$];
  capture_t captures [$];
  int       last_copy = -1;
  int       last_shown = -1;
  int       copies_base = 0;
  int       captures_base = 0;
  bit       ring_reset_seen [2] = '{1'b0, 1'b0};
  longint   ring_reset_edge [2] = '{-1, -1};
  int       stale_copies = 0;
  int       stale_changes = 0;
  int       showings = 0;
  int       stale_showings = 0;
  int       drops = 0;
  int       cleared = 0;

  // Status words loaded into the ring register at an update
  bit          load_event [2];
  bit          load_valid [2] = '{1'b0, 1'b0};
  int          shifts [2];
  logic [23:0] loaded [2];
  int          load_last [2];
  int          load_base [2];

  function automatic void ring_clear(int side);
    ring_reset_seen[side] = 1'b1;
    ring_reset_edge[side] = edge_index[side];
    load_valid[side] = 1'b0;
    if (side == OLD) begin
      last_copy = -1;
      copies_base = copies.size();
    end else begin
      for (int i = captures.size() - 1; i >= 0 && captures[i].fate == PENDING; i--) begin
        captures[i].fate = CLEARED;
        captures[i].fate_edge = edge_index[NEW];
        captures[i].fate_at = edge_at[NEW];
        cleared++;
      end
      last_shown = -1;
      captures_base = captures.size();
    end
  endfunction

  function automatic void old_edge();
    copy_t copy;
    if (edge_copy_old) begin
      copy.edge_number = edge_index[OLD];
      copy.at = edge_at[OLD];
      copy.word = edge_held[OLD];
      copy.rise = request_rise(OLD, copy.edge_number >= 2 ? edge_times_old[copy.edge_number - 2] : -1.0);
      copies.push_back(copy);
      last_copy = copies.size() - 1;
      if (copy.rise < latest_reset(copy.at)) begin
        stale_copies++;
        stale_changes += int'(copy.word !== edge_word[OLD]);
      end
      if (status_ring[OLD] !== copy.word)
        monitor_fault($sformatf("release 2.0 copied %h, the held word was %h", status_ring[OLD], copy.word));
    end else if (status_ring[OLD] !== edge_word[OLD]) begin
      monitor_fault($sformatf("release 2.0 status word moved from %h to %h without a copy", edge_word[OLD],
                              status_ring[OLD]));
    end
  endfunction

  function automatic void new_edge();
    capture_t capture;
    int last;
    bit shown;
    longint index;
    index = edge_index[NEW];
    shown = 1'b0;

    // The capture of two edges before is shown now, unless a core reset is seen
    if (edge_pending_new[1]) begin
      last = captures.size() - 1;
      if (last < captures_base || captures[last].edge_number != index - 2 || captures[last].fate != PENDING) begin
        monitor_fault("release 2.1 ends a capture that was not made two edges before");
      end else begin
        captures[last].fate = edge_core_reset_new ? DROPPED : SHOWN;
        captures[last].fate_edge = index;
        captures[last].fate_at = edge_at[NEW];
        if (edge_core_reset_new) begin
          drops++;
        end else begin
          shown = 1'b1;
          showings++;
          last_shown = last;
          stale_showings += int'(captures[last].rise < latest_reset(edge_at[NEW]));
          if (status_ring[NEW] !== captures[last].word)
            monitor_fault($sformatf("release 2.1 showed %h, its capture was %h", status_ring[NEW], captures[last].word));
        end
      end
    end

    // The capture of the previous edge, dropped at once if a core reset is seen
    if (edge_pending_new[0]) begin
      if (index < 1) begin
        monitor_fault("release 2.1 has a capture pending at its first ring edge");
      end else begin
        capture.edge_number = index - 1;
        capture.at = edge_times_new[index - 1];
        capture.word = edge_capture_new;
        capture.rise = request_rise(NEW, index >= 3 ? edge_times_new[index - 3] : -1.0);
        capture.fate = edge_core_reset_new ? DROPPED : PENDING;
        capture.fate_edge = edge_core_reset_new ? index : -1;
        capture.fate_at = edge_core_reset_new ? edge_at[NEW] : -1.0;
        drops += int'(edge_core_reset_new);
        captures.push_back(capture);
        if (edge_capture_new !== held_before_new)
          monitor_fault($sformatf("release 2.1 captured %h, the held word was %h", edge_capture_new, held_before_new));
      end
    end

    if (!shown && status_ring[NEW] !== edge_word[NEW])
      monitor_fault($sformatf("release 2.1 status word moved from %h to %h without a showing", edge_word[NEW],
                              status_ring[NEW]));
  endfunction

  function automatic void ring_edge(int side);
    load_event[side] = 1'b0;
    if (!edge_seen[side])
      return;
    edge_seen[side] = 1'b0;

    if (!edge_ring_reset_n[side] || !ring_reset_n[side]) begin
      ring_clear(side);
    end else begin
      // The word loaded is the one shown before this edge's copy or showing
      if (edge_update[side]) begin
        load_event[side] = 1'b1;
        load_valid[side] = 1'b1;
        loaded[side] = edge_word[side];
        load_last[side] = side == NEW ? last_shown : last_copy;
        load_base[side] = side == NEW ? captures_base : copies_base;
        shifts[side] = 0;
        if (ring_register[side] !== {16'd0, edge_word[side]})
          monitor_fault($sformatf("release %s ring register %h after loading status %h", side == NEW ? "2.1" : "2.0",
                                  ring_register[side], edge_word[side]));
      end else begin
        shifts[side]++;
      end

      if (side == NEW)
        new_edge();
      else
        old_edge();
    end

    if (side == NEW)
      held_before_new = edge_held[NEW];
  endfunction

  // Loads of two different words
  typedef struct {
    longint      edge_number;
    realtime     at;
    logic [23:0] word_new;
    logic [23:0] word_old;
    int          last_shown;
    int          last_copy;
    int          copies_base;
    bit          ring_reset_seen;
    int          checks;
    realtime     first;
  } load_t;

  load_t loads [$];
  int    current_load = -1;

  function automatic void settle_edges();
    load_t load;
    ring_edge(NEW);
    ring_edge(OLD);

    if (load_event[NEW] != load_event[OLD]) begin
      monitor_fault("the two copies loaded their ring registers at different edges");
      load_valid = '{1'b0, 1'b0};
      current_load = -1;
    end else if (load_event[NEW]) begin
      current_load = -1;
      if (edge_index[NEW] != edge_index[OLD] || ring_reset_edge[NEW] != ring_reset_edge[OLD]) begin
        monitor_fault($sformatf("the copies count ring edges %0d and %0d, last ring reset edges %0d and %0d",
                                edge_index[NEW], edge_index[OLD], ring_reset_edge[NEW], ring_reset_edge[OLD]));
      end else if (loaded[NEW] !== loaded[OLD]) begin
        load.edge_number = edge_index[NEW];
        load.at = edge_at[NEW];
        load.word_new = loaded[NEW];
        load.word_old = loaded[OLD];
        load.last_shown = load_last[NEW];
        load.last_copy = load_last[OLD];
        load.copies_base = load_base[OLD];
        load.ring_reset_seen = ring_reset_seen[NEW] && ring_reset_seen[OLD];
        load.checks = 0;
        load.first = 0.0;
        loads.push_back(load);
        current_load = loads.size() - 1;
      end
    end
  endfunction

  // Output comparison. A ring_out difference is kept with its load and judged at the end of the
  // run, because a deferred showing is only known two ring edges after the load.
  function automatic void compare(string port, logic [63:0] value_new, logic [63:0] value_old);
    string reason;
    logic [39:0] expected;
    if (value_new === value_old)
      return;
    mismatches++;

    reason = "";
    expected = {16'd0, loaded[NEW] ^ loaded[OLD]} >> shifts[NEW];
    if (port != "ring_out")
      reason = "a port other than ring_out";
    else if (!load_valid[NEW] || !load_valid[OLD])
      reason = "no status word loaded since the ring's reset";
    else if (shifts[NEW] != shifts[OLD])
      reason = "the two ring registers shifted differently";
    else if (loaded[NEW] === loaded[OLD])
      reason = $sformatf("both copies loaded status %h", loaded[NEW]);
    else if ((ring_register[NEW] ^ ring_register[OLD]) !== expected)
      reason = $sformatf("ring registers %h and %h differ by more than the loaded words %h and %h", ring_register[NEW],
                         ring_register[OLD], loaded[NEW], loaded[OLD]);
    else if (current_load < 0)
      reason = "the load of the two words was not recorded";

    if (reason != "") begin
      unexplained_line($realtime, 1, port, $sformatf("release 2.1 %h, release 2.0 %h", value_new, value_old), reason);
    end else begin
      if (loads[current_load].checks == 0)
        loads[current_load].first = $realtime;
      loads[current_load].checks++;
    end
  endfunction

  // History look-ups for the judgement
  localparam int CAUSE_DEFERRED = 0;
  localparam int CAUSE_DROPPED = 1;
  localparam int CAUSE_LATE = 2;

  function automatic int copy_at_edge(longint index);
    int low = 0;
    int high = copies.size() - 1;
    while (low <= high) begin
      int middle = (low + high) / 2;
      if (copies[middle].edge_number == index)
        return middle;
      if (copies[middle].edge_number < index)
        low = middle + 1;
      else
        high = middle - 1;
    end
    return -1;
  endfunction

  function automatic int capture_at_edge(longint index);
    int low = 0;
    int high = captures.size() - 1;
    while (low <= high) begin
      int middle = (low + high) / 2;
      if (captures[middle].edge_number == index)
        return middle;
      if (captures[middle].edge_number < index)
        low = middle + 1;
      else
        high = middle - 1;
    end
    return -1;
  endfunction

  function automatic int first_fresh_copy(realtime reset_at);
    foreach (copies[k])
      if (copies[k].at >= reset_at && copies[k].rise >= reset_at)
        return k;
    return -1;
  endfunction

  function automatic int first_showing(realtime reset_at);
    foreach (captures[j])
      if (captures[j].at >= reset_at && captures[j].fate == SHOWN)
        return j;
    return -1;
  endfunction

  function automatic string capture_text(int j);
    if (j < 0)
      return "made no capture at that edge";
    case (captures[j].fate)
      SHOWN: return $sformatf("captured %h at that edge and showed it at edge %0d", captures[j].word, captures[j].fate_edge);
      DROPPED: return $sformatf("captured %h at that edge and dropped it at edge %0d", captures[j].word, captures[j].fate_edge);
      CLEARED: return $sformatf("captured %h at that edge and lost it to a ring reset at edge %0d", captures[j].word,
                                captures[j].fate_edge);
      default: return $sformatf("captured %h at that edge and had not shown it when the run ended", captures[j].word);
    endcase
  endfunction

  // A 2.1 showing that answers release 2.0's first copy after a core reset from a later capture
  function automatic int late_partner(int s);
    realtime reset_at;
    int a;
    reset_at = latest_reset(captures[s].at);
    if (first_showing(reset_at) != s)
      return -1;
    a = first_fresh_copy(reset_at);
    if (a < 0 || copies[a].word !== captures[s].word || copies[a].edge_number >= captures[s].edge_number)
      return -1;
    return a;
  endfunction

  // One release 2.0 copy that 2.1 has not matched by the load: deferred, dropped or a late first showing
  function automatic bit account(int k, longint load_edge, output string part, output int cause);
    copy_t copy;
    int j;
    int later;
    realtime decided_at;
    realtime reset_at;
    copy = copies[k];
    j = capture_at_edge(copy.edge_number);
    cause = -1;

    if (j >= 0 && captures[j].word === copy.word && captures[j].fate == SHOWN && captures[j].fate_edge == copy.edge_number + 2 &&
        captures[j].fate_edge >= load_edge) begin
      part = $sformatf("deferred: release 2.0 copied %h at ring edge %0d (%0.1f ns), and release 2.1 captured it at the same edge and showed it at edge %0d (%0.1f ns)",
                       copy.word, copy.edge_number, copy.at, captures[j].fate_edge, captures[j].fate_at);
      cause = CAUSE_DEFERRED;
      return 1'b1;
    end

    if (j < 0 || captures[j].fate == DROPPED) begin
      decided_at = j < 0 ? copy.at : captures[j].fate_at;
      reset_at = latest_reset(decided_at);
      if (copy.rise < reset_at) begin
        part = $sformatf("dropped: release 2.0 copied %h at ring edge %0d (%0.1f ns) for %s, before the core reset at %0.1f ns, and release 2.1 %s",
                         copy.word, copy.edge_number, copy.at, rise_text(copy.rise), reset_at, capture_text(j));
        cause = CAUSE_DROPPED;
        return 1'b1;
      end
    end

    if (j < 0) begin
      reset_at = latest_reset(copy.at);
      if (copy.rise >= reset_at && first_fresh_copy(reset_at) == k) begin
        later = first_showing(reset_at);
        if (later < 0) begin
          part = $sformatf("release 2.0 first copied %h at ring edge %0d (%0.1f ns) after the core reset at %0.1f ns, and release 2.1 showed nothing after that reset before the run ended",
                           copy.word, copy.edge_number, copy.at, reset_at);
          return 1'b0;
        end
        if (captures[later].word === copy.word && captures[later].edge_number > copy.edge_number && captures[later].fate_edge >= load_edge) begin
          part = $sformatf("late first showing: after the core reset at %0.1f ns release 2.0 first copied %h at ring edge %0d (%0.1f ns), and release 2.1 captured the same word at edge %0d and showed it at edge %0d (%0.1f ns)",
                           reset_at, copy.word, copy.edge_number, copy.at, captures[later].edge_number, captures[later].fate_edge,
                           captures[later].fate_at);
          cause = CAUSE_LATE;
          return 1'b1;
        end
      end
    end

    part = $sformatf("release 2.0 copied %h at ring edge %0d (%0.1f ns) for %s, and release 2.1 %s", copy.word, copy.edge_number,
                     copy.at, rise_text(copy.rise), capture_text(j));
    return 1'b0;
  endfunction

  // A load of two words is named when every release 2.0 copy since the one that matches 2.1's
  // last showing (or since the ring's reset) is accounted for, and takes the cause of the last.
  function automatic bit judge(int l, output string reason, output int cause);
    load_t load;
    int first;
    int anchor;
    string part;
    load = loads[l];
    cause = -1;

    if (!load.ring_reset_seen) begin
      reason = "no ring reset before the load";
      return 1'b0;
    end

    if (load.last_shown < 0) begin
      first = load.copies_base;
    end else begin
      anchor = copy_at_edge(captures[load.last_shown].edge_number);
      if (anchor < 0 || copies[anchor].word !== captures[load.last_shown].word)
        anchor = late_partner(load.last_shown);
      if (anchor < 0) begin
        reason = $sformatf("release 2.1 shows %h, captured at ring edge %0d and shown at edge %0d, and release 2.0 copied that word neither at that edge nor as its first copy after the core reset",
                           captures[load.last_shown].word, captures[load.last_shown].edge_number,
                           captures[load.last_shown].fate_edge);
        return 1'b0;
      end
      first = anchor + 1;
    end

    if (first > load.last_copy) begin
      reason = "release 2.0 made no copy since release 2.1's last showing";
      return 1'b0;
    end

    reason = "";
    for (int k = first; k <= load.last_copy; k++) begin
      if (!account(k, load.edge_number, part, cause)) begin
        reason = part;
        return 1'b0;
      end
      reason = reason == "" ? part : {reason, "; then ", part};
    end
    return 1'b1;
  endfunction

  final begin
    string reason;
    string words;
    int cause;
    int port_mismatches;

    if (core_resets_new.size() != core_resets_old.size()) begin
      monitor_fault($sformatf("the two copies saw %0d and %0d core resets", core_resets_new.size(), core_resets_old.size()));
    end else begin
      foreach (core_resets_new[i])
        if (core_resets_new[i] != core_resets_old[i])
          monitor_fault($sformatf("the copies saw core reset %0d at %0.1f and %0.1f ns", i, core_resets_new[i],
                                  core_resets_old[i]));
    end

    foreach (loads[l])
      if (loads[l].checks > 0) begin
        words = $sformatf("status word release 2.1 %h, release 2.0 %h, loaded at ring edge %0d (%0.1f ns), %0d checks differ",
                          loads[l].word_new, loads[l].word_old, loads[l].edge_number, loads[l].at, loads[l].checks);
        if (judge(l, reason, cause)) begin
          named++;
          named_checks += loads[l].checks;
          named_causes[cause]++;
          $display("LOCKSTEP NAMED run=%s bench=%s at %0.1f ns ring_out: %s; cause: %s", run_name, bench_copy,
                   loads[l].first, words, reason);
        end else begin
          unexplained_line(loads[l].first, loads[l].checks, "ring_out", words, reason);
        end
      end

    port_mismatches = 0;
    foreach (unexplained_count[port])
      if (port != "monitor")
        port_mismatches += unexplained_count[port];
    if (named_checks + port_mismatches != mismatches)
      monitor_fault($sformatf("%0d mismatches, of which %0d named and %0d unexplained", mismatches, named_checks,
                              port_mismatches));

    foreach (unexplained_count[port])
      $display("LOCKSTEP UNEXPLAINED run=%s bench=%s %s: %0d from %0.1f ns to %0.1f ns", run_name, bench_copy, port,
               unexplained_count[port], unexplained_first[port], unexplained_last[port]);
    $display("LOCKSTEP SUMMARY run=%s bench=%s cycles=%0d checks=%0d skipped=%0d mismatches=%0d named=%0d named_checks=%0d deferred=%0d dropped=%0d late_first=%0d unexplained=%0d copies_2_0=%0d stale_copies_2_0=%0d stale_changes_2_0=%0d captures_2_1=%0d showings_2_1=%0d drops_2_1=%0d cleared_2_1=%0d stale_showings_2_1=%0d differing_loads=%0d",
             run_name, bench_copy, cycles, checks, skipped, mismatches, named, named_checks,
             named_causes[CAUSE_DEFERRED], named_causes[CAUSE_DROPPED], named_causes[CAUSE_LATE], unexplained,
             copies.size(), stale_copies, stale_changes, captures.size(), showings, drops, cleared, stale_showings,
             loads.size());
  end

MONITOR
  echo "  always @(posedge clk or negedge clk or posedge ring_clk or posedge tap_tck or negedge tap_tck) begin"
  echo "    #0.2;"
  echo "    settle_edges();"
  echo "    if (shifted) begin"
  echo "      skipped++;"
  echo "    end else begin"
  echo "      checks++;"
  for name in $outputs; do
    echo "      compare(\"$name\", 64'(release_2_1_$name), 64'(release_2_0_$name));"
  done
  echo "    end"
  echo "  end"
  echo
  echo "endmodule"
} > "$OUT/wrapper.sv"

# Behavioural models of the three kit cells that the RTL instantiates
cat > "$OUT/cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic open_q;
  always_latch if (!CLK) open_q = GATE || SCE;
  assign GCLK = CLK && open_q;
endmodule

module sg13g2_dllrq_1 (output logic Q, input logic D, input logic GATE_N, input logic RESET_B);
  always_latch if (!RESET_B) Q = 1'b0; else if (!GATE_N) Q = D;
endmodule

module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule
CELLS

# Shared RTL from the design's file list, the working tree's top modules from CHANGED_TOP
files=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/dill_cfar.json'))['files']))"); do
  case $file in
    rtl/top/dill_cfar.sv) ;;
    rtl/top/*) files+=" $CHANGED_TOP/$(basename "$file")" ;;
    *) files+=" $file" ;;
  esac
done
for file in $files; do
  [ -f "$file" ] || give_up "missing $file"
done

# Initial edges are on because the simulator seeds each copy's random start state by its instance
# path: without them a reset input that starts low clears nothing, and the copies' outputs differ.
echo "lockstep: building release 2.1 ($CHANGED_TOP) against release 2.0 in $OUT"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --x-initial unique --x-initial-edge --x-assign unique -j 4 --Mdir "$OUT/obj" --top-module dill_cfar_tb -o bench \
  "$OUT/cells.sv" "$KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$KIT/RM_IHPSG13_1P_256x48_c2_bm_bist.v" $files "$OUT"/release_2_0/*.sv "$OUT/release_2_1/dill_cfar.sv" \
  "$OUT/wrapper.sv" tb/dill_cfar_tb.sv > "$OUT/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$OUT/obj/bench" ]; then
  tail -20 "$OUT/build.log"
  give_up "build failed (see $OUT/build.log)"
fi

# Every run twice, once with each copy driving the testbench, six at a time
run_one() {
  local out=$1 test=$2 copy=$3 extra=""
  [ "$test" = reset_all ] && extra="+verilator+rand+reset+2"
  timeout 1800 "$out/obj/bench" +verilator+seed+1 +test=$test +drive=$copy $extra +period_ns=$PERIOD_NS \
    > "$out/${test}_bench_$copy.log" 2>&1
  echo "exit $?" >> "$out/${test}_bench_$copy.log"
}
export -f run_one
export PERIOD_NS
start=$(date +%s)
for test in "${TESTS[@]}"; do
  echo "$test 2.1"
  echo "$test 2.0"
done | xargs -P 6 -L 1 bash -c 'run_one "$0" "$1" "$2"' "$OUT"
echo "lockstep: runs took $(( $(date +%s) - start )) s"

# Results
field() { echo "$summary" | sed -nE "s/.* $1=([0-9]+).*/\1/p"; }

failed=0
runs=0
for test in "${TESTS[@]}"; do
  for copy in 2.1 2.0; do
    runs=$((runs + 1))
    log="$OUT/${test}_bench_$copy.log"
    summary=$(grep -h "^LOCKSTEP SUMMARY" "$log" 2>/dev/null | tail -1)
    bench=$(grep -hE "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
    if [ -z "$summary" ]; then
      echo "lockstep: FAIL $test, bench on release $copy: no lockstep summary ($(tail -1 "$log" 2>/dev/null))"
      failed=$((failed + 1))
      continue
    fi
    fields="cycles mismatches named named_checks deferred dropped late_first unexplained copies_2_0 stale_copies_2_0 stale_changes_2_0 captures_2_1 showings_2_1 drops_2_1 cleared_2_1 stale_showings_2_1 differing_loads"
    unparsed=""
    for name in $fields; do
      [ -n "$(field "$name")" ] || unparsed+=" $name"
    done
    if [ -n "$unparsed" ]; then
      echo "lockstep: FAIL $test, bench on release $copy: no$unparsed in the lockstep summary"
      failed=$((failed + 1))
      continue
    fi
    line="$(field cycles) cycles compared, $(field mismatches) mismatches, $(field named) named ($(field deferred) deferred, $(field dropped) dropped, $(field late_first) late first showings; $(field named_checks) checks), $(field unexplained) unexplained; release 2.0 made $(field copies_2_0) copies, $(field stale_copies_2_0) for a request from before a core reset ($(field stale_changes_2_0) changing the word); release 2.1 made $(field captures_2_1) captures, showed $(field showings_2_1) ($(field stale_showings_2_1) for a request from before a core reset), dropped $(field drops_2_1) and lost $(field cleared_2_1) to a ring reset; $(field differing_loads) loads of different words; ${bench:-no bench result}"
    if [ "$bench" = "BENCH PASS" ] && [ "$(field unexplained)" = 0 ] &&
        ! grep -q "%Error" "$log" && grep -qx "exit 0" "$log"; then
      echo "lockstep: PASS $test, bench on release $copy: $line"
    else
      echo "lockstep: FAIL $test, bench on release $copy: $line"
      failed=$((failed + 1))
    fi
    grep -h "^LOCKSTEP NAMED" "$log" | sed 's/^/  /'
    grep -h "^LOCKSTEP UNEXPLAINED\|^ERROR\|%Error" "$log" | head -5 | sed 's/^/  /'
  done
done

echo "lockstep: $((runs - failed)) of $runs runs without an unexplained difference and with BENCH PASS"
if [ $failed -eq 0 ]; then
  echo "LOCKSTEP PASS"
else
  echo "LOCKSTEP FAIL"
  exit 1
fi
