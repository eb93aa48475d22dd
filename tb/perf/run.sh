#!/bin/sh
# Full-rate run of schedule_clust_top in Verilator
# usage: sh tb/perf/run.sh [events] [mix|isolated] [event spacing in ns, 10000 by default]
# TRACE=1 writes perf_tb.vcd, MONITOR=1 adds the dispatch stall monitor,
# PERF_DIR (from the top of the checkout) replaces build/perf, so that runs of two versions
# can go at once, and JOBS sets make -j
set -e
cd "$(dirname "$0")/../.."
events=${1:-300}
mix=${2:-mix}
spacing=${3:-10000}
build=${PERF_DIR:-build/perf}
mkdir -p $build && build=$(cd $build && pwd)
name=${mix}_$events
[ "$spacing" = 10000 ] || name=${name}_${spacing}ns
case_dir=$build/$name
run_dir=$build/run_$name
mkdir -p $build $case_dir $run_dir

# stimulus, expected output and model timing, kept while the model is unchanged
if [ ! -f $case_dir/modules.txt ] ||
   [ -n "$(find model/schedclust tb/perf/generate.py -name '*.py' -newer $case_dir/modules.txt)" ]; then
    python3 tb/perf/generate.py --out $case_dir --events $events --mix $mix --event-ns $spacing
fi

# sources: the design's file list (RTL_LIST replaces flow/rtl.f) and the primitive models
sed -e 's#//.*##' -e '/^[[:space:]]*$/d' ${RTL_LIST:-flow/rtl.f} > $build/sources.f
ls sim/ecp5/*.v >> $build/sources.f

# Verilator build
start=$(date +%s)
verilator --binary --timing -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2 --threads 1 -j ${JOBS:-15} ${TRACE:+--trace} ${MONITOR:++define+DISPATCH_MONITOR} \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module perf_tb -Mdir $build/obj -o Vperf_tb \
    tb/perf/perf_tb.v tb/link_sender.v tb/link_receiver.v -f $build/sources.f \
    > $build/build.log 2>&1 || { tail -30 $build/build.log; echo "FAIL full-rate: build"; exit 1; }
echo "INFO build took $(( $(date +%s) - start )) s"

# run
start=$(date +%s)
rm -f $run_dir/*.txt
( cd $run_dir && timeout 3600 $build/obj/Vperf_tb +verilator+seed+1 +verilator+rand+reset+2 \
    ${TRACE:++dump} +link0=$case_dir/link0.hex +link1=$case_dir/link1.hex \
    +link2=$case_dir/link2.hex +link3=$case_dir/link3.hex +expect=$case_dir/expect.txt ) \
    > $run_dir/run.log 2>&1 || true
grep -E '^(PASS|FAIL|ERROR)' $run_dir/run.log || true
echo "INFO run took $(( $(date +%s) - start )) s"

# checks: output words against the model, then the figures
status=0
python3 tests/check_top.py --expect $case_dir/expect.txt --capture-dir $run_dir --name full_rate || status=1
python3 tb/perf/analyze.py --case $case_dir --run $run_dir || status=1
exit $status
