#!/usr/bin/env bash
# Copy of the committed repository with a functional change applied, for an ECO of one level:
#   scripts/eco_copy.sh LEVEL PATCH COPY BASE
# The copy's build folder reaches this one's for what the ECO only reads: the level's signed-off
# layout BASE (its database, DEF and netlist, as eco_start.*), the synthesized netlist that it was
# built from, its scan chains and grid taps, and the partition's views and layout. The partition's
# sign-off runs again in the copy, since its bench is the top's.
set -euo pipefail

[ $# -eq 4 ] || { echo "usage: scripts/eco_copy.sh LEVEL PATCH COPY BASE" >&2; exit 2; }
level=$1
patch=$(realpath "$2")
copy=$3
base=$4
build=$(realpath build)
for file in "$build/$level/$base.odb" "$build/$level/$base.def" "$build/$level/$base.v" "$build/$level/synth/$level.v"; do
    [ -e "$file" ] || { echo "eco_copy: no $file" >&2; exit 1; }
done

# Repository at HEAD, with the change
rm -rf "$copy"
mkdir -p "$copy"
git archive HEAD | tar -x -C "$copy"
# A copy inside this repository's work tree (a plain build folder) would make git apply skip every
# file as outside its index, so git must not look above the copy
GIT_CEILING_DIRECTORIES=$(dirname "$(realpath "$copy")") git -C "$copy" apply --verbose "$patch" 2>&1 | tee "$copy.apply.log"
if grep -q '^Skipped patch' "$copy.apply.log" || ! grep -q '^Applied patch' "$copy.apply.log"; then
    echo "eco_copy: $2 was not applied to $copy" >&2
    exit 1
fi

# Views that the change's layout gives, committed beside the change, in place of the start's
if [ -d "eco/$level/views" ]; then
    rm -rf "$copy/views/$level"
    mkdir -p "$copy/views/$level"
    cp eco/$level/views/* "$copy/views/$level/"
fi

# Build folder
mkdir -p "$copy/build/$level" "$copy/build/signoff"
for kind in odb def v; do
    ln -s "$build/$level/$base.$kind" "$copy/build/$level/eco_start.$kind"
done
ln -s "$build/$level/synth/$level.v" "$copy/build/$level/eco_start_synth.v"
for file in scan/chains.txt 2_pdn.taps; do
    if [ -e "$build/$level/$file" ]; then
        ln -s "$build/$level/$file" "$copy/build/$level/eco_start_$(basename "$file")"
    fi
done
if [ -e "$copy/build/$level/eco_start_2_pdn.taps" ]; then
    ln -s eco_start_2_pdn.taps "$copy/build/$level/2_pdn.taps"
fi
if [ "$level" != cfar_partition ]; then
    ln -s "$build/cfar_partition" "$copy/build/cfar_partition"
fi
echo "eco_copy: $copy holds HEAD with $2 applied; its layout starts from build/$level/$base.odb"
