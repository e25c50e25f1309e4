#!/usr/bin/env bash
# Proves a level's netlist equal to its RTL with eqcheck: tools/eqcheck.sh LEVEL NETLIST STAGES
set -euo pipefail
level=$1
netlist=$2
stages=$3
job=tools/eqcheck/$level.yaml
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with every input copied one folder below
work=$(realpath -m build/$level/eqcheck)
rm -rf "$work"
mkdir -p "$work/in"
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
    cp "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib" "$work/in/"
done
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"
cp "$job" "$work/job.yaml"

# Reference: the RTL as gatesyn reads it, unoptimised
sources=$(sed -e 's://.*$::' rtl/files.f)
boxes=()
if [ "$level" = dill_cfar ]; then
    boxes=(--blackbox cfar_partition)
fi
libs=()
for lib in "$work"/in/*.lib; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --threads "${THREADS:-4}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources 2>&1 | tee "$work/ref.log"

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -E 'Verdict|NOT VERIFIED' eqcheck.out || true
echo "eqcheck $level: exit $status"
exit $status
