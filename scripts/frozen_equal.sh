#!/bin/bash
# Sequential equivalence of the current RTL with the frozen RTL of a release.
#
#   frozen_equal.sh COMMIT WORK_DIR
#
# The RTL is frozen at COMMIT. Since then only rtl/fxrx_corr.sv may differ
# (the declaration of part_count, so that every tool names its registers
# alike); the script fails if any other RTL file differs, since the proof
# below covers that module alone. Both versions of fxrx_corr, at the
# partition's CORR_OFFSETS of 40 and with its clock gate modelled as the
# ungated clock (scripts/frozen/clock_gate_ungated.sv), are read by Yosys,
# flattened to an and-inverter graph with every register starting at 0, and
# ABC's dsec proves the two sequentially equal without pairing registers by
# name. Only "Networks are equivalent" passes.
set -euo pipefail
commit=${1:?commit}
work=${2:?work folder}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

changed=$(git -C "$root" diff --name-only "$commit" -- rtl)
for file in $changed; do
  if [ "$file" != rtl/fxrx_corr.sv ]; then
    echo "frozen-equal: $file differs from $commit and is not covered by this proof"
    exit 1
  fi
done

rm -rf "$work" && mkdir -p "$work/frozen"
git -C "$root" archive "$commit" rtl | tar -x -C "$work/frozen"

for version in frozen current; do
  if [ $version = frozen ]; then rtl="$work/frozen/rtl"; else rtl="$root/rtl"; fi
  yosys -q -l "$work/$version.log" -p "
    read_slang --top fxrx_corr -G CORR_OFFSETS=40 $rtl/fxrx_pkg.sv $here/frozen/clock_gate_ungated.sv $rtl/fxrx_corr.sv
    hierarchy -top fxrx_corr
    proc; chformal -remove; flatten
    memory -nomap; memory_map; opt
    techmap; opt -fast; dffunmap
    setundef -zero -init; setundef -zero
    aigmap; opt_clean
    tee -o $work/$version.stat stat
    write_aiger -zinit $work/$version.aig" &
done
wait
for version in frozen current; do
  if [ ! -s "$work/$version.aig" ]; then
    echo "frozen-equal: no graph of the $version RTL (see $work/$version.log)"
    exit 1
  fi
done
yosys-abc -c "dsec -v $work/frozen.aig $work/current.aig" > "$work/dsec.log" 2>&1 || true
cat "$work/dsec.log"
if grep -q "^Networks are equivalent" "$work/dsec.log"; then
  echo "frozen-equal: fxrx_corr equals its frozen version of $commit"
  exit 0
fi
echo "frozen-equal: not proved"
exit 1
