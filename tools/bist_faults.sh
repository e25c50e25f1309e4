#!/usr/bin/env bash
# Planted-fault BIST runs in poppy, one a line of the run list or only the runs named after the
# first four arguments, then a tally
set -u
files=$1
runs=$2
out=$3
threads=$4
shift 4
selected=" $* "
mkdir -p "$out"
: > "$out/fault_runs.txt"

total=0
good=0
while read -r name outcome plusargs; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ $# -gt 0 ]; then
    case "$selected" in *" $name "*) selected=${selected/ $name / } ;; *) continue ;; esac
  fi
  total=$((total + 1))
  log=$out/$name.log
  poppy sim -f "$files" --top dill_cfar_tb --seed 1 --threads "$threads" +test=bist_fault $plusargs > "$log" 2>&1
  status=$?
  last=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$outcome" ]; then
    good=$((good + 1))
    echo "bist-faults: ok $name ($result)"
    if [ "$outcome" = pass ]; then
      if ! grep -m 1 '^FAULT RUN ' "$log" >> "$out/fault_runs.txt"; then
        good=$((good - 1))
        echo "bist-faults: MISS $name: no FAULT RUN line in $log"
      fi
    fi
  else
    echo "bist-faults: MISS $name: $result, expected $outcome (exit $status, $log)"
    grep -m 3 -E 'ERROR|Error|error' "$log" | sed 's/^/    /'
  fi
done < "$runs"

if [ "$total" -eq 0 ]; then
  echo "bist-faults: no runs in $runs"
  exit 1
fi
if [ -n "${selected// /}" ]; then
  echo "bist-faults: not in $runs:${selected% }"
  exit 1
fi
echo "bist-faults: $good of $total runs as expected"
[ "$good" -eq "$total" ]
