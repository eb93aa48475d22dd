#!/bin/sh
# Runs the core in the tree against the core of a git revision, port by port in
# every cycle, on random modules.
# usage: [LATE_END=1] tb/core_lockstep.sh [revision] [seed] [modules] [cap] [resets]
set -e
revision=${1:-HEAD}
seed=${2:-1}
modules=${3:-200}
cap=${4:-0}
resets=${5:-0}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/core_lockstep}/$seed.$cap.$resets.$$
mkdir -p "$work"

# reference core with every module renamed
for file in core_fetch core_grid core_centroid core_engine core_unit; do
    git -C "$root" show "$revision:rtl/core/$file.v" \
        | sed -e 's/\bcore_\(fetch\|grid\|centroid\|engine\|unit\)\b/ref_core_\1/g' > "$work/ref_$file.v"
done

defines=""
[ "$cap" != "0" ] && defines="-DSMALL_CAP=$cap"
plusargs="+seed=$seed +modules=$modules"
[ "$resets" != "0" ] && plusargs="$plusargs +resets"
# LATE_END=1 lets the slot free and idle flags rise a cycle after the reference's
[ -n "$LATE_END" ] && plusargs="$plusargs +late_end"

iverilog -g2012 $defines -o "$work/lockstep.vvp" "$root/tb/core_lockstep_tb.v" "$work"/ref_core_*.v \
    "$root/rtl/core/core_fetch.v" "$root/rtl/core/core_grid.v" "$root/rtl/core/core_centroid.v" \
    "$root/rtl/core/core_engine.v" "$root/rtl/core/core_unit.v"
vvp -n "$work/lockstep.vvp" $plusargs > "$work/log.txt"
grep -E "^(modules|LOCKSTEP|ERROR)" "$work/log.txt" | head -20
if grep -q "LOCKSTEP PASS" "$work/log.txt"; then
    rm -rf "$work"
else
    echo "log kept in $work"
    exit 1
fi
