#!/bin/sh
# Top-level case on the synthesized netlist: sh tb/netlist/run_smoke.sh [top case]
# CORES sets the pool of the netlist (2 unless given).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
case_name=${1:-smoke}
cores=${CORES:-2}
build=${BUILD_DIR:-$root/build/netlist}
mkdir -p "$build"

for tool in yosys verilator python3 sha256sum; do
    command -v "$tool" >/dev/null 2>&1 || { echo "FAIL netlist $case_name: $tool not found"; exit 1; }
done

rtl=$(sed -e 's#//.*##' flow/rtl.f | grep -v '^[[:space:]]*$' | tr '\n' ' ')
[ -n "$rtl" ] || { echo "FAIL netlist $case_name: flow/rtl.f lists no sources"; exit 1; }

# Synthesis as in the flow, with a pool of two cores unless CORES says
# otherwise. clock_reset keeps its own level, because the testbench reaches
# its por and soft_reset by name.
script="read_verilog -sv $rtl; chparam -set CORES $cores schedule_clust_top; setattr -mod -set keep_hierarchy 1 clock_reset; synth_ecp5 -nowidelut -top schedule_clust_top; delete t:\$scopeinfo; tee -q -o $build/stat.txt stat; write_verilog -noattr $build/netlist.v"
stamp=$( (echo "$script"; yosys -V; cat $rtl) | sha256sum | cut -d' ' -f1)
if [ -f "$build/netlist.v" ] && [ "$(cat "$build/netlist.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "netlist is up to date"
else
    rm -f "$build/netlist.v" "$build/netlist.stamp"
    echo "synthesizing the netlist"
    if ! yosys -q -l "$build/synth.log" -p "$script" >/dev/null 2>&1 || [ ! -f "$build/netlist.v" ]; then
        echo "FAIL netlist $case_name: synthesis, see $build/synth.log"
        exit 1
    fi
    echo "$stamp" > "$build/netlist.stamp"
fi

# netlist, the I/O and clock models and the cell models (the block RAM
# from the cell models only, since both folders describe it)
{
    echo "$build/netlist.v"
    ls "$root"/sim/ecp5/*.v | grep -v '/DP16KD\.v$'
    for cell in LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4 DP16KD MULT18X18D TBUF; do
        echo "$root/tb/netlist/$cell.v"
    done
} > "$build/netlist.f"

python3 tb/run.py top "$case_name" --sim verilator --rtl-list "$build/netlist.f"
