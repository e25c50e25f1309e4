#!/usr/bin/env bash
# The crosstalk check must fail release 2.1's routed log, a log whose warning it cannot parse, and a
# missing log, and pass the same log without the warning.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
check="python3 $here/../crosstalk_check.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

expect() {
  local want=$1 text=$2
  shift 2
  output=$("$@" 2>&1)
  status=$?
  if { [ "$want" = fail ] && [ $status -eq 0 ]; } || { [ "$want" = pass ] && [ $status -ne 0 ]; } \
     || ! grep -q -- "$text" <<<"$output"; then
    echo "MISS $want: $*"
    echo "$output" | sed 's/^/    /'
    misses=$((misses + 1))
  else
    echo "ok   $want: $text"
  fi
}

expect fail "FAIL .*ring_rst_n by 0.70" $check --routed "$here/release_2_1_route.log"
sed 's/ may move by 0.70 / may move by most /' "$here/release_2_1_route.log" > "$work/unparsed.log"
expect fail "unparsed line" $check --routed "$work/unparsed.log"
expect fail "no log" $check --routed "$work/missing.log"
grep -v "RSZ-9971" "$here/release_2_1_route.log" > "$work/quiet.log"
expect pass "PASS .*no crosstalk warning" $check --routed "$work/quiet.log" --placed "$here/release_2_1_route.log"

[ $misses -eq 0 ] && echo "crosstalk bad inputs: every case as expected" || { echo "crosstalk bad inputs: $misses missed"; exit 1; }
