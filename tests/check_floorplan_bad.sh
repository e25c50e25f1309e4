#!/usr/bin/env bash
# The floorplan check must fail a top whose partition u_part2 is turned from MY to R0, the scan
# item of a floorplan whose chains are not stitched yet, a partition whose die is one row taller
# than the frozen outline, and a top with a spare cell moved into a channel.
#   tests/check_floorplan_bad.sh [PLACED_DEF [FLOORPLAN_DEF [PARTITION_DEF]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
good=${1:-$root/build/dill_cfar/3_place.def}
unstitched=${2:-$root/build/dill_cfar/1_floorplan.def}
partition=${3:-$root/build/cfar_partition/3_place.def}
partition_lef=${ABSTRACT_DIR:-$root/build/cfar_partition/abstract}/cfar_partition.lef
lefs=(--lef "$partition_lef")
for path in "$good" "$unstitched" "$partition" "$partition_lef"; do
    if [ ! -f "$path" ]; then
        echo "check_floorplan_bad: missing $path" >&2
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Bad input: u_part2 in R0 (DEF N) where the plan has MY (DEF FN)
sed -E 's/^( *- u_part2 cfar_partition \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) )FN /\1N /' "$good" > "$work/bad.def"
if cmp -s "$good" "$work/bad.def"; then
    echo "check_floorplan_bad: u_part2 is not MY in $good, so no bad input was made" >&2
    exit 1
fi

# The good input passes the orientation item, the bad one fails it and the check exits non-zero
python3 "$root/scripts/check_floorplan.py" "$good" --settings "$root/flow/dill_cfar/settings.tcl" "${lefs[@]}" \
    > "$work/good.txt" || true
if ! grep -q '^PASS   macro orientation:' "$work/good.txt"; then
    echo "check_floorplan_bad: the good input does not pass the orientation item" >&2
    cat "$work/good.txt" >&2
    exit 1
fi
status=0
python3 "$root/scripts/check_floorplan.py" "$work/bad.def" --settings "$root/flow/dill_cfar/settings.tcl" "${lefs[@]}" \
    > "$work/bad.txt" || status=$?
cat "$work/bad.txt"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL   macro orientation: .*u_part2 is R0' "$work/bad.txt"; then
    echo "check_floorplan_bad: the check did not fail the turned partition (exit $status)" >&2
    exit 1
fi
echo "check_floorplan_bad: the turned partition failed as expected (exit $status)"

# Before stitching the scan item fails and says so
status=0
python3 "$root/scripts/check_floorplan.py" "$unstitched" --settings "$root/flow/dill_cfar/settings.tcl" "${lefs[@]}" \
    > "$work/unstitched.txt" || status=$?
grep '^FAIL   scan chains:' "$work/unstitched.txt" || true
if [ "$status" -eq 0 ] || ! grep -q '^FAIL   scan chains: not stitched' "$work/unstitched.txt"; then
    echo "check_floorplan_bad: the check did not fail the unstitched chains (exit $status)" >&2
    exit 1
fi
echo "check_floorplan_bad: the unstitched chains failed as expected (exit $status)"

# Bad input: the partition's die one row (3.78 um) taller than the frozen outline
sed -E 's/^DIEAREA \( 0 0 \) \( 1257120 907200 \) ;/DIEAREA ( 0 0 ) ( 1257120 910980 ) ;/' "$partition" > "$work/taller.def"
if cmp -s "$partition" "$work/taller.def"; then
    echo "check_floorplan_bad: $partition does not have the frozen die, so no bad input was made" >&2
    exit 1
fi
status=0
python3 "$root/scripts/check_floorplan.py" "$work/taller.def" --settings "$root/flow/cfar_partition/settings.tcl" \
    > "$work/taller.txt" || status=$?
grep '^FAIL   outline:' "$work/taller.txt" || true
if [ "$status" -eq 0 ] || ! grep -q '^FAIL   outline: die 1257.12 x 910.98 um' "$work/taller.txt"; then
    echo "check_floorplan_bad: the check did not fail the taller die (exit $status)" >&2
    exit 1
fi
echo "check_floorplan_bad: the taller die failed as expected (exit $status)"

# Bad input: spare_0_nand2 moved into the channel between u_part0 and u_part2
sed -E 's/^( *- spare_0_nand2 \S+ \+ (FIXED|PLACED) \( )-?[0-9]+ -?[0-9]+ /\11290240 498960 /' "$good" > "$work/channel.def"
if cmp -s "$good" "$work/channel.def"; then
    echo "check_floorplan_bad: no spare_0_nand2 in $good, so no bad input was made" >&2
    exit 1
fi
status=0
python3 "$root/scripts/check_floorplan.py" "$work/channel.def" --settings "$root/flow/dill_cfar/settings.tcl" "${lefs[@]}" \
    > "$work/channel.txt" || status=$?
grep '^FAIL   spare cells:' "$work/channel.txt" || true
if [ "$status" -eq 0 ] || ! grep -q '^FAIL   spare cells: .*spare_0_nand2 inside placement blockage' "$work/channel.txt"; then
    echo "check_floorplan_bad: the check did not fail the spare cell in the channel (exit $status)" >&2
    exit 1
fi
echo "check_floorplan_bad: the spare cell in the channel failed as expected (exit $status)"
