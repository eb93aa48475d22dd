#!/bin/sh
# Lint and run the unit testbenches in Icarus and Verilator; non-zero exit on any failure
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
mkdir -p "$build"
cd "$root" || exit 1

failures=0
known=0

for tool in iverilog vvp verilator; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

common="rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v"
models="sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/IDDRX2F.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYG.v sim/ecp5/EHXPLLL.v"

# The RTL has no timescale and the models do, so the mixed-timescale warning is
# waived. Everything else must be clean.
lint() {
    top=$1
    shift
    if verilator --lint-only -Wall --timing --timescale 1ns/1ps -Wno-TIMESCALEMOD \
        --top-module "$top" "$@" >"$build/lint_$top.log" 2>&1; then
        echo "pass  lint $top"
    else
        echo "FAIL  lint $top (see $build/lint_$top.log)"
        failures=$((failures + 1))
    fi
}

lint link_rx rtl/link/link_rx.v $common $models
lint clock_reset rtl/top/clock_reset.v $common sim/ecp5/EHXPLLL.v sim/ecp5/DCCA.v
for model in $models; do
    lint "$(basename "$model" .v)" "$model"
done

# build each testbench in both simulators
build_tb() {
    tb=$1
    shift
    if ! iverilog -g2012 -o "$build/$tb.vvp" "tests/unit/$tb.v" "$@" >"$build/${tb}_icarus_build.log" 2>&1; then
        echo "FAIL  icarus build $tb (see $build/${tb}_icarus_build.log)"
        failures=$((failures + 1))
    fi
    if ! verilator --binary --timing -O1 -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD \
        --top-module "$tb" --Mdir "$build/verilator_$tb" -o "$tb" \
        "tests/unit/$tb.v" "$@" >"$build/${tb}_verilator_build.log" 2>&1; then
        echo "FAIL  verilator build $tb (see $build/${tb}_verilator_build.log)"
        failures=$((failures + 1))
    fi
}

build_tb ecp5_models_tb $models
build_tb async_fifo_tb $common
build_tb clock_reset_tb rtl/top/clock_reset.v $common sim/ecp5/EHXPLLL.v sim/ecp5/DCCA.v
build_tb link_rx_tb rtl/link/link_rx.v $common $models

# Run one case in one simulator. A case expected to fail is a known fault of a
# cell we do not own; it must still fail, so a fix is noticed.
run_case() {
    expect=$1
    simulator=$2
    tb=$3
    shift 3
    name="$simulator $tb $*"
    log="$build/$(echo "$simulator $tb $*" | tr ' =+./' '_____').log"
    if [ "$simulator" = icarus ]; then
        vvp -n "$build/$tb.vvp" "$@" >"$log" 2>&1
    else
        "$build/verilator_$tb/$tb" "$@" >"$log" 2>&1
    fi
    if grep -q "^PASS $tb" "$log" && ! grep -q "^FAIL" "$log"; then
        result=pass
    else
        result=fail
    fi
    if [ "$expect" = pass ] && [ "$result" = pass ]; then
        echo "pass  $name"
    elif [ "$expect" = fail ] && [ "$result" = fail ]; then
        echo "known $name (expected failure, see $log)"
        known=$((known + 1))
    elif [ "$expect" = fail ]; then
        echo "FAIL  $name passed, but it shows a known fault (see $log)"
        failures=$((failures + 1))
    else
        echo "FAIL  $name (see $log)"
        failures=$((failures + 1))
    fi
}

for simulator in icarus verilator; do
    run_case pass $simulator ecp5_models_tb
    run_case pass $simulator clock_reset_tb
    run_case pass $simulator async_fifo_tb +wr_period=10 +rd_period=12.5 +seed=1
    run_case pass $simulator async_fifo_tb +wr_period=12.5 +rd_period=10 +seed=2
    run_case pass $simulator async_fifo_tb +wr_period=10 +rd_period=8 +seed=3
    run_case pass $simulator async_fifo_tb +wr_period=8 +rd_period=10 +seed=4
    run_case pass $simulator async_fifo_tb +wr_period=10 +rd_period=12.5 +fault=read_in_reset
    run_case pass $simulator link_rx_tb +offset=0 +ppm=300 +seed=1
    run_case pass $simulator link_rx_tb +offset=3 +ppm=-700 +seed=2
    run_case pass $simulator link_rx_tb +offset=5 +ppm=1000 +seed=3
    run_case pass $simulator link_rx_tb +offset=6 +ppm=-150 +seed=4
done

echo "$failures failures, $known known faults"
[ "$failures" -eq 0 ]
