#!/bin/sh
# Synthesizes core_grid alone and runs the netlist against the RTL on random
# cycles, to check the hand-set carry cell INIT values and the flop copies.
# usage: tb/core_grid_netlist.sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/core_grid_netlist}
grid=${GRID:-$root/rtl/core/core_grid.v}
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$work"

yosys -q -p "read_verilog -sv $grid; synth_ecp5 -nowidelut -top core_grid; rename core_grid gate_grid; write_verilog -noattr $work/grid_gate.v" > /dev/null
iverilog -g2012 -DNO_INCLUDES -I"$cells" -o "$work/grid_netlist.vvp" "$root/tb/core_grid_netlist_tb.v" "$grid" \
    "$work/grid_gate.v" "$cells/cells_sim.v"
vvp -n "$work/grid_netlist.vvp" > "$work/log.txt"
grep -E "^(gridcheck|cycle|GRIDCHECK)" "$work/log.txt"
grep -q "GRIDCHECK PASS" "$work/log.txt"
