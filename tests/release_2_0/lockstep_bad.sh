#!/bin/bash
# Bad input of the lockstep comparison: status bit 2 (config_ready) inverted in the word that the core holds.
# Usage: tests/release_2_0/lockstep_bad.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

BAD=build/release_2_0_lockstep_bad
REVISION=${REVISION:-}

rm -rf "$BAD"
mkdir -p "$BAD/rtl_top"
if [ -n "$REVISION" ]; then
  for file in $(git ls-tree --name-only "$REVISION" rtl/top/); do
    git show "$REVISION:$file" > "$BAD/rtl_top/$(basename "$file")"
  done
else
  cp rtl/top/*.sv "$BAD/rtl_top/"
fi

# Planted fault, in the copy only
cp "$BAD/rtl_top/config_ring.sv" "$BAD/config_ring_original.sv"
python3 - "$BAD/rtl_top/config_ring.sv" <<'PLANT' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
line = "assign status_now = {queue_held_q, frames_closed_q, flags_seen_q, config_ready, bist_fail, bist_done};"
if text.count(line) != 1:
    sys.exit(f"lockstep bad input: the status word's assignment was found {text.count(line)} times in {path}")
open(path, "w").write(text.replace(line, line.replace(" config_ready,", " !config_ready,")))
PLANT
changed=$(diff "$BAD/config_ring_original.sv" "$BAD/rtl_top/config_ring.sv" | grep -c "^>")
[ "$changed" = 1 ] || { echo "lockstep bad input: $changed lines planted, expected 1"; exit 1; }

REVISION= OUT="$BAD/run" CHANGED_TOP="$BAD/rtl_top" tests/release_2_0/lockstep.sh "$@" > "$BAD/lockstep.log" 2>&1
status=$?
grep "^lockstep: \(PASS\|FAIL\)\|^LOCKSTEP" "$BAD/lockstep.log" | grep -v "^LOCKSTEP UNEXPLAINED"

# It must fail on an unexplained difference, and not for a build or input fault
if [ $status -ne 0 ] && [ "$(tail -1 "$BAD/lockstep.log")" = "LOCKSTEP FAIL" ] &&
    grep -qE "^lockstep: FAIL .*, [1-9][0-9]* unexplained;" "$BAD/lockstep.log" &&
    ! grep -q "^lockstep: \(build failed\|missing\|no \)" "$BAD/lockstep.log"; then
  echo "lockstep bad input: LOCKSTEP FAIL with unexplained differences, as it must"
  exit 0
fi
echo "lockstep bad input: the comparison did not fail on an unexplained difference (see $BAD/lockstep.log)"
exit 1
