#!/bin/sh
# Checks of the netlist cell models: sh tb/netlist/run_cells_check.sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${BUILD_DIR:-$root/build/netlist/cells_check}
mkdir -p "$build/reference"

for tool in iverilog vvp yosys yosys-config; do
    command -v "$tool" >/dev/null 2>&1 || { echo "FAIL cells_check_tb: $tool not found"; exit 1; }
done
library=$(yosys-config --datdir)/ecp5
[ -f "$library/cells_sim.v" ] || { echo "FAIL cells_check_tb: $library/cells_sim.v not found"; exit 1; }

# The reference library gets a REF_ prefix on the cells we model, so both
# descriptions can sit in one bench. It stays in the build folder.
for file in "$library"/*.v "$library"/*.vh; do
    sed -e 's/\<\(LUT4\|CCU2C\|TRELLIS_FF\|TRELLIS_DPR16X4\|DP16KD\)\>/REF_\1/g' "$file" \
        > "$build/reference/$(basename "$file")"
done
# cells_sim.v includes the flop and I/O wrappers a second time after common_sim.vh
sed -i -e '/include "cells_ff.vh"/d' -e '/include "cells_io.vh"/d' "$build/reference/cells_sim.v"

models="tb/netlist/LUT4.v tb/netlist/CCU2C.v tb/netlist/TRELLIS_FF.v tb/netlist/TRELLIS_DPR16X4.v tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v"
if ! iverilog -g2012 -s cells_check_tb -I "$build/reference" -o "$build/cells_check.vvp" \
    tb/netlist/cells_check_tb.v $models "$build/reference/cells_sim.v" >"$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL cells_check_tb: build, see $build/build.log"
    exit 1
fi
vvp -n "$build/cells_check.vvp" +seed=${SEED:-1} >"$build/run.log" 2>&1
grep "^\(PASS\|FAIL\|ERROR\)" "$build/run.log"
status=0
grep -q "^PASS cells_check_tb" "$build/run.log" && ! grep -q "^FAIL" "$build/run.log" || status=1

# The block RAM has no model in that library, so small memories are
# synthesized and their netlist is run against the RTL instead.
if ! yosys -q -l "$build/shapes_synth.log" -p "read_verilog -sv tb/netlist/shapes.v; synth_ecp5 -nowidelut -top netlist_shapes; rename netlist_shapes netlist_shapes_mapped; write_verilog -noattr $build/shapes_mapped.v" >/dev/null 2>&1; then
    echo "FAIL shapes_tb: synthesis, see $build/shapes_synth.log"
    exit 1
fi
grep -q "DP16KD" "$build/shapes_mapped.v" || { echo "FAIL shapes_tb: no block RAM in the netlist"; exit 1; }
if ! iverilog -g2012 -s shapes_tb -o "$build/shapes.vvp" tb/netlist/shapes_tb.v tb/netlist/shapes.v \
    "$build/shapes_mapped.v" $models >"$build/shapes_build.log" 2>&1; then
    tail -20 "$build/shapes_build.log"
    echo "FAIL shapes_tb: build, see $build/shapes_build.log"
    exit 1
fi
vvp -n "$build/shapes.vvp" +seed=${SEED:-1} >"$build/shapes_run.log" 2>&1
grep "^\(PASS\|FAIL\|ERROR\)" "$build/shapes_run.log"
grep -q "^PASS shapes_tb" "$build/shapes_run.log" && ! grep -q "^FAIL" "$build/shapes_run.log" || status=1
exit $status
