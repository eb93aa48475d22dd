#!/bin/sh
# Sequential equivalence of a module in the tree against the same module at a
# git revision, with yosys: sh formal/equiv.sh REVISION TOP FILE...
# FILE paths are relative to the repository. Registers and wires are matched
# by name, memories by name and inputs, and every $equiv cell must be proven.
# UNMATCHED lists internal wires that are meant to differ, which are then not
# matched (they are still covered through the registers they feed).
# BOXES lists files of blackbox modules read on both sides, for submodules
# that are the same on both sides and hold cells yosys cannot prove through,
# such as the grid's carry cells (formal/core_grid_box.v).
set -u
[ $# -ge 3 ] || { echo "usage: formal/equiv.sh REVISION TOP FILE..." >&2; exit 1; }
revision=$1
top=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/equiv}/$top.$$
mkdir -p "$work/gold" || exit 1

for tool in yosys git; do
    command -v "$tool" >/dev/null 2>&1 || { echo "FAIL equiv $top: $tool not found"; exit 1; }
done

gold=""
gate=""
boxes=""
for file in ${BOXES:-}; do
    [ -f "$root/$file" ] || { echo "FAIL equiv $top: box $file not found"; exit 1; }
    boxes="$boxes $root/$file"
done
for file in "$@"; do
    mkdir -p "$work/gold/$(dirname "$file")"
    git -C "$root" show "$revision:$file" > "$work/gold/$file" \
        || { echo "FAIL equiv $top: $file not in $revision"; exit 1; }
    gold="$gold $work/gold/$file"
    gate="$gate $root/$file"
done

for name in ${UNMATCHED:-}; do
    echo "$name"
done > "$work/unmatched.txt"

# Each side is flattened and stashed under its own name, so that submodules
# of the same name do not collide. Memories stay whole.
cat > "$work/equiv.ys" <<EOF
read_verilog -sv $gold $boxes
prep -top $top
flatten
memory -nomap
opt_clean
rename $top gold
design -stash gold
read_verilog -sv $gate $boxes
prep -top $top
flatten
memory -nomap
opt_clean
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
${boxes:+read_verilog -sv $boxes}
equiv_make -blacklist $work/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" >/dev/null 2>&1; then
    echo "PASS equiv $top against $revision: $(grep -o '[0-9]* are proven' "$work/equiv.log" | tail -1)"
    rm -rf "$work"
else
    echo "FAIL equiv $top against $revision, see $work/equiv.log"
    grep -E "unproven|ERROR" "$work/equiv.log" | tail -3
    exit 1
fi
