#!/usr/bin/env bash
# Release 1.2's synthesized netlist against release 1.1's RTL with eqcheck, scan_en held at 0:
#   tools/release_equiv.sh [--bad] LEVEL
set -euo pipefail

usage() {
    echo "usage: tools/release_equiv.sh [--bad] cfar_partition|dill_cfar" >&2
    exit 4
}

# Arguments
bad=no
if [ "${1:-}" = --bad ]; then
    bad=yes
    shift
fi
[ $# -eq 1 ] || usage
level=$1
case $level in
    cfar_partition) new=${RELEASE_NEW:-HEAD} ;;
    dill_cfar) new=${RELEASE_NEW:-HEAD} ;;
    *) usage ;;
esac
if [ $bad = yes ] && [ "$level" != cfar_partition ]; then
    echo "release_equiv: the bad input is a change of the partition's window, so --bad needs cfar_partition" >&2
    exit 4
fi
base=${RELEASE_BASE:-8fb1e72}
repo=$(git -C "$(dirname "$(realpath "$0")")" rev-parse --show-toplevel)
models=$repo/tests/release_equiv
run=$level
[ $bad = yes ] && run=${level}_bad
work=$(realpath -m "${RELEQ_DIR:-$repo/build/release_equiv}")/$run
log() { echo "release_equiv $run: $*"; }
start=$(date +%s)

# Scratch copies of both releases
rm -rf "$work"
mkdir -p "$work/release_1_1" "$work/release_1_2"
git -C "$repo" archive "$base" | tar -x -C "$work/release_1_1"
git -C "$repo" archive "$new" | tar -x -C "$work/release_1_2"
{
    echo "release 1.1: $(git -C "$repo" rev-parse "$base^{commit}") ($base)"
    echo "release 1.2: $(git -C "$repo" rev-parse "$new^{commit}") ($new)"
} | tee "$work/commits"

# SRAM wrappers that hold the read data between reads, in both copies. A model whose ports differ
# from the wrapper it replaces would check another design, so the headers must match.
header() { sed -n '/^module /,/);/p' "$1"; }
for copy in release_1_1 release_1_2; do
    for wrapper in sram_256x32 sram_256x48; do
        target=$work/$copy/rtl/common/$wrapper.sv
        if [ ! -f "$target" ] || ! diff <(header "$target") <(header "$models/$wrapper.sv") > /dev/null; then
            echo "release_equiv: $copy's $wrapper has other ports than $models/$wrapper.sv" >&2
            exit 4
        fi
        cp "$models/$wrapper.sv" "$target"
    done
done

# Bad input: the window's cut bank opened one cell early, at the centre bank's first flag
if [ $bad = yes ]; then
    window=$work/release_1_2/rtl/partition/cfar_window.sv
    cp "$window" "$work/cfar_window.sv.orig"
    sed -i '/u_cg_cut (/,/);/ s/(advance & first\[CENTRE\])/(advance \& first[CENTRE-1])/' "$window"
    changed=$(diff "$work/cfar_window.sv.orig" "$window" | grep -c '^>' || true)
    if [ "$changed" != 1 ]; then
        echo "release_equiv: the bad input changed $changed lines of cfar_window.sv, not 1" >&2
        exit 4
    fi
    diff "$work/cfar_window.sv.orig" "$window" || true
fi

# Synthesis of release 1.2. The top is timed by the partition's slow view.
if [ "$level" = dill_cfar ]; then
    view=${PARTITION_VIEW:-$repo/build/cfar_partition/abstract/cfar_partition_slow.lib}
    if [ ! -f "$view" ]; then
        echo "release_equiv: no partition timing view at $view" >&2
        exit 4
    fi
    mkdir -p "$work/release_1_2/build/cfar_partition/abstract"
    cp "$view" "$work/release_1_2/build/cfar_partition/abstract/"
    log "partition timing view $view"
fi
synth_start=$(date +%s)
make -C "$work/release_1_2" --no-print-directory "synth-$level" > "$work/synth.log" 2>&1 || {
    tail -n 20 "$work/synth.log" >&2
    echo "release_equiv: synthesis of release 1.2 failed, see $work/synth.log" >&2
    exit 5
}
netlist=$work/release_1_2/build/$level/synth/$level.v
stages=$work/release_1_2/build/$level/synth/stages
for path in "$netlist" "$stages"; do
    if [ ! -e "$path" ]; then
        echo "release_equiv: synthesis left no $path" >&2
        exit 5
    fi
done
grep -E 'FLOW-040' "$work/synth.log" || true
log "synthesis took $(( $(date +%s) - synth_start )) s"

# Equivalence with release 1.1's RTL as reference. The final netlists' job holds scan_en at 0 and
# takes scan_out off both designs; the top's partitions are black boxes in both. Release 1.2's
# stages guide the proof.
mkdir -p "$work/release_1_1/build/$level/synth"
cp -r "$stages" "$work/release_1_1/build/$level/synth/stages"
check_start=$(date +%s)
set +e
(cd "$work/release_1_1" && THREADS=${THREADS:-4} "$repo/tools/eqcheck.sh" --final "$level" "$netlist" release_1_2) \
    > "$work/eqcheck.log" 2>&1
status=$?
set -e
cat "$work/eqcheck.log"
check=$work/release_1_1/build/$level/equiv_release_1_2
if [ -f "$check/report.json" ]; then
    python3 - "$check/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"verdict {report['verdict']}, exit {report['exit_code']}: {report.get('why') or ''}")
for difference in report.get("comparison", {}).get("differences", []):
    print(f"  differs at {difference['golden']} / {difference['candidate']} in frame {difference.get('frames')}")
EOF
else
    echo "release_equiv: eqcheck left no report" >&2
    [ "$status" = 0 ] && status=5
fi
log "eqcheck exit $status after $(( $(date +%s) - check_start )) s, $(( $(date +%s) - start )) s in all"
log "report $check/report.json"

# Verdict. Only exit 0 passes the check. The bad input passes only as NOT-EQUIVALENT (exit 1).
if [ $bad = yes ]; then
    if [ "$status" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' "$check/eqcheck.out"; then
        log "bad input failed as it must"
        exit 0
    fi
    log "bad input was not found different (eqcheck exit $status)"
    exit 1
fi
exit "$status"
