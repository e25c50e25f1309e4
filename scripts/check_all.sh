#!/usr/bin/env bash
# Runs every landing check in order and prints one line per step, then the tally.
# A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

steps=(
  "model      make model-check"
  "bench      make bench"
  "lane-bench make lane-bench"
  "part-bench make partition-bench partition-bench-bad"
  "lockstep   make gating-lockstep"
  "lockstep-2 make lockstep-2-0 lockstep-2-0-bad"
  "handshake  make handshake-bench handshake-bench-bad handshake-bench-plants"
  "tap-bench  make tap-bench tap-bench-bad"
  "ring-bench make ring-bench ring-bench-bad"
  "bist-fault make bist-faults"
  "xcheck     make xcheck"
  "synth      make synth"
  "equiv      make equiv"
  "layout     make place route"
  "equiv-last make equiv-final"
  "eco        make 7_eco-dill_cfar equiv-eco-dill_cfar"
  "views      make -j4 views-timing"
  "bist-net   make bist-faults-netlist"
  "equiv-bad  python3 tests/equiv/bad_gate.py"
  "early      make early EARLY_STAGE=3_place"
  "floorplan  make floorplan-check"
  "scan       make scan-check"
  "own        make -k -j4 own-checks"
)

mkdir -p build/ci
passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%% *}
  command=${step#* }
  command=${command#"${command%%[! ]*}"}
  log=build/ci/$name.log
  start=$(date +%s)
  if bash -o pipefail -c "$command" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-11s %5ds  %s\n' "$result" "$name" $(( $(date +%s) - start )) "$command"
  if [ "$result" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
