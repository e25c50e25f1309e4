#!/usr/bin/env bash
# Proves a level's netlist equal to its RTL with eqcheck:
#   tools/eqcheck.sh LEVEL NETLIST STAGES          the synthesized netlist
#   tools/eqcheck.sh --final LEVEL SOURCE [RUN]    the layout's last netlist, SOURCE a .v or an .odb
set -euo pipefail

# Arguments
final=no
if [ "${1:-}" = --final ]; then
    final=yes
    shift
fi
level=$1
if [ $final = yes ]; then
    source=$2
    run=${3:-final}
    stages=build/$level/synth/stages
    job=tools/eqcheck/${level}_final.yaml
    work=$(realpath -m build/$level/equiv_$run)
else
    source=$2
    stages=$3
    job=tools/eqcheck/$level.yaml
    work=$(realpath -m build/$level/eqcheck)
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
tools=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with every input copied one folder below
rm -rf "$work"
mkdir -p "$work/in"
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
    cp "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib" "$work/in/"
done
if [ $final = yes ] && [ ! -d "$stages" ]; then
    mkdir "$work/in/stages"
else
    cp -r "$stages" "$work/in/stages"
fi
cp "$job" "$work/job.yaml"

# Netlist. A layout database is written out first, without its fill cells.
case $source in
    *.odb)
        echo "eqcheck $level: netlist written from $source"
        IN_DB=$(realpath "$source") OUT_NETLIST=$work/in/layout.v \
            laypnr -exit -no_init -no_splash -log "$work/write_netlist.log" "$tools/eqcheck/write_netlist.tcl" > /dev/null
        netlist=$work/in/layout.v
        ;;
    *)
        echo "eqcheck $level: netlist $source"
        netlist=$source
        ;;
esac

# The synthesis stages guide the proof. Stages from a later synthesis than the layout's may not fit
# it, and the proof can then end undecided.
if [ $final = yes ] && [ -e "build/$level/synth/$level.v" ] && [ "build/$level/synth/$level.v" -nt "$source" ]; then
    echo "eqcheck $level: the synthesized netlist is newer than $source, so its stages may not guide the proof"
fi

# The scan outputs exist only after stitching, so the final check takes them off both designs:
# the netlist copy keeps them as internal wires, the reference drops them
remove=()
if [ $final = yes ]; then
    python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no declaration of the output scan_out")
open(sys.argv[2], "w").write(text)
EOF
    remove=(--remove-port scan_out --all-boxes)
else
    cp "$netlist" "$work/in/net.v"
fi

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
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" "${remove[@]}" --threads "${THREADS:-4}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources 2>&1 | tee "$work/ref.log"

# Synthesis against the partition's timing view leaves the black box undeclared in its stages, and
# eqcheck then reads none of them as hints: declare it from the reference's box file
for box in $(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$work/in/ref.v.boxes"); do
    for stage in "$work"/in/stages/*.v; do
        [ -e "$stage" ] || continue
        if grep -q "^ *$box " "$stage" && ! grep -q "^module $box\b" "$stage"; then
            cat "$work/in/ref.v.boxes" >> "$stage"
        fi
    done
done

cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
case $status in
    0) echo equivalent > verdict ;;
    1) echo different > verdict ;;
    2) echo undecided > verdict ;;
    *) echo failed > verdict ;;
esac
grep -E 'Verdict|NOT VERIFIED' eqcheck.out || true
echo "eqcheck $level: exit $status after $(( $(date +%s) - start )) s"
exit $status
