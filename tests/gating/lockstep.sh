#!/bin/bash
# Release 1.1's top RTL and the gated top's, side by side under the top-level testbench, with
# every output port compared after each clock edge. The gated top is the working tree's
# (rtl/top) unless GATED_TOP names another folder of the same modules, such as
# tests/release_2_0. Usage: [GATED_TOP=folder] tests/gating/lockstep.sh [TEST ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/gating_lockstep}
GATED_TOP=${GATED_TOP:-rtl/top}
test -s "$GATED_TOP/dill_cfar.sv" || { echo "lockstep: no $GATED_TOP/dill_cfar.sv"; exit 1; }
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(workload random cfgchange malformed bist reset_core reset_ring reset_tap reset_all reset_xfer restart golden)
fi

TOP_MODULES="mag_input line_dealer hit_collector det_queue det_output config_ring jtag_tap queue_march bist_control scan_clocking dill_cfar"
rename_pattern=$(echo $TOP_MODULES | tr ' ' '|')

rm -rf "$OUT"
mkdir -p "$OUT/reference" "$OUT/gated"

# Reference modules take a prefix, and the working tree's top is renamed
for module in $TOP_MODULES; do
  tail -n +2 "tests/gating/release_1_1/$module.sv" |
    sed -E "s/\b($rename_pattern)\b( +(u_|#))/reference_\1\2/; s/^module ($rename_pattern)\b/module reference_\1/" \
    > "$OUT/reference/$module.sv"
done
sed -E 's/^module dill_cfar\b/module gated_dill_cfar/' "$GATED_TOP/dill_cfar.sv" > "$OUT/gated/dill_cfar.sv"

ports=$(sed -n '/^module dill_cfar (/,/^);/p' "$GATED_TOP/dill_cfar.sv")
outputs=$(echo "$ports" | sed -nE 's/^ *output logic( \[[^]]*\])? +([a-z_0-9]+),?$/\2/p')
inputs=$(echo "$ports" | sed -nE 's/^ *input +logic( \[[^]]*\])? +([a-z_0-9]+),?$/\2/p')

# Wrapper in the testbench's place of dill_cfar: outputs come from the working tree's top
{
  echo "module dill_cfar ("
  echo "$ports" | sed '1d'
  echo
  for name in $outputs; do
    width=$(echo "$ports" | sed -nE "s/^ *output logic (\[[^]]*\]) +$name,?$/\1/p")
    echo "  logic $width reference_$name;"
  done
  echo
  for top in gated reference; do
    [ $top = gated ] && echo "  gated_dill_cfar u_gated (" || echo "  reference_dill_cfar u_reference ("
    connections=""
    for name in $inputs; do connections+="    .$name ($name),"$'\n'; done
    for name in $outputs; do
      [ $top = gated ] && connections+="    .$name ($name),"$'\n' || connections+="    .$name (reference_$name),"$'\n'
    done
    echo -n "${connections%,$'\n'}"
    echo
    echo "  );"
    echo
  done
  echo "  int mismatches = 0;"
  echo "  int skipped = 0;"
  echo "  logic shifted = 1'b0;"
  echo
  echo "  always @(posedge scan_en or negedge rst_n) shifted = scan_en;"
  echo
  echo "  always @(posedge clk or negedge clk or posedge ring_clk or posedge tap_tck or negedge tap_tck) begin"
  echo "    #0.2;"
  echo "    if (shifted) skipped++;"
  for name in $outputs; do
    echo "    if (!shifted && $name !== reference_$name) begin"
    echo "      mismatches++;"
    echo "      if (mismatches <= 10) \$display(\"LOCKSTEP MISMATCH at %0.1f ns: $name %h, release 1.1 %h\", \$realtime, $name, reference_$name);"
    echo "    end"
  done
  echo "  end"
  echo
  echo "  final \$display(\"LOCKSTEP %0d mismatches, %0d checks skipped between scan shift and reset\", mismatches, skipped);"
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

files=$(GATED_TOP="$GATED_TOP" python3 -c "import json, os; top = os.environ['GATED_TOP']; print(' '.join(f.replace('rtl/top/', top + '/', 1) for f in json.load(open('designs/dill_cfar.json'))['files'] if f != 'rtl/top/dill_cfar.sv'))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j 4 --Mdir "$OUT/obj" --top-module dill_cfar_tb -o bench \
  "$OUT/cells.sv" "$KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$KIT/RM_IHPSG13_1P_256x48_c2_bm_bist.v" $files "$OUT"/reference/*.sv "$OUT/gated/dill_cfar.sv" \
  "$OUT/wrapper.sv" tb/dill_cfar_tb.sv > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

# Four runs at a time
run_one() {
  extra=""
  [ "$2" = reset_all ] && extra="+verilator+rand+reset+2"
  "$1/obj/bench" +verilator+seed+1 +test=$2 $extra +period_ns=6.4 > "$1/$2.log" 2>&1 || true
}
export -f run_one
printf '%s\n' "${TESTS[@]}" | xargs -P 4 -I {} bash -c 'run_one "$0" {}' "$OUT"

failed=0
for test in "${TESTS[@]}"; do
  log="$OUT/$test.log"
  summary=$(grep -h "^LOCKSTEP [0-9]" "$log" || echo "LOCKSTEP no summary")
  if grep -qx "BENCH PASS" "$log" && [[ "$summary" == "LOCKSTEP 0 mismatches,"* ]] && ! grep -q "%Error" "$log"; then
    echo "lockstep: PASS $test (${summary#LOCKSTEP })"
  else
    echo "lockstep: FAIL $test ($summary)"
    grep -m 3 "LOCKSTEP MISMATCH\|BENCH FAIL" "$log" || true
    failed=$((failed + 1))
  fi
done

echo "lockstep: $((${#TESTS[@]} - failed)) of ${#TESTS[@]} runs equal to release 1.1"
[ $failed -eq 0 ]
