#!/usr/bin/env bash
# Gate-level run of the bench with a VCD of the whole design: a file list, the bench top, the VCD
# path (a named pipe will do), an end time in ns or "-" to run to the bench's end, then plusargs.
# The last line says how the run ended: "gatesim ended finish|timeout TIME_PS". Netlists carry no
# time scale, so they take the bench's.
set -euo pipefail
[ $# -ge 4 ] || { echo "usage: tools/gatesim.sh FILES.f TOP VCD END_NS|- [PLUSARG].." >&2; exit 2; }
files=$1
top=$2
vcd=$3
end_ns=$4
shift 4

status=$(mktemp)
trap 'rm -f "$status"' EXIT
limit=()
if [ "$end_ns" != "-" ]; then
    limit=(-timeout "$(awk -v ns="$end_ns" 'BEGIN { printf "%d", ns * 1000 }')")
fi

# The simulator exits 1 when it stops at the time limit, so its own end line decides
set +e
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify --threads 4 --seed 1 -vcd "$vcd" "${limit[@]}" \
    --status "$status" --status-ended "$@"
code=$?
set -e
ended=$(sed -n 2p "$status")
case "$ended" in
    "finish "*) [ $code -eq 0 ] ;;
    "timeout "*) [ "$end_ns" != "-" ] ;;
    *) echo "gatesim: the simulator ended with code $code and no end line" >&2; exit 1 ;;
esac || { echo "gatesim: the simulator ended with code $code ($ended)" >&2; exit 1; }
echo "gatesim ended $ended"
