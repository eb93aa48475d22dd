#!/bin/sh
# Four-state run of the top level in Icarus: sh tests/unit/run_four_state.sh [top case]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
case_name=${1:-smoke}
build=${BUILD_DIR:-$root/build/four_state}
mkdir -p "$build"

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null 2>&1 || { echo "FAIL four_state: $tool not found"; exit 1; }
done

case_dir=tests/cases/top/$case_name
[ -f "$case_dir/base.txt" ] && base=tests/cases/top/$(head -n 1 "$case_dir/base.txt" | cut -d' ' -f1) || base=$case_dir
pick() {
    if [ -f "$case_dir/$1" ]; then echo "$case_dir/$1"; else echo "$base/$1"; fi
}
for name in link0.hex link1.hex link2.hex link3.hex expect.txt; do
    [ -f "$(pick $name)" ] || { echo "FAIL four_state: $(pick $name) not found"; exit 1; }
done
control=""
[ -f "$case_dir/control.txt" ] && control="+control=$root/$case_dir/control.txt"

rtl=$(sed -e 's#//.*##' flow/rtl.f | grep -v '^[[:space:]]*$')
[ -n "$rtl" ] || { echo "FAIL four_state: flow/rtl.f lists no sources"; exit 1; }

if ! iverilog -g2012 -s top_tb -s four_state_monitor -I tb -o "$build/four_state.vvp" \
    tb/top_tb.v tb/rgmii_host.v tb/link_sender.v tb/link_receiver.v tests/unit/four_state_monitor.v \
    $rtl sim/ecp5/*.v >"$build/build.log" 2>&1; then
    cat "$build/build.log"
    echo "FAIL four_state: build, see $build/build.log"
    exit 1
fi

# top_tb writes its capture files in the working folder
cd "$build" || exit 1
vvp -n four_state.vvp +case="$case_name" +seed=1 \
    +link0="$root/$(pick link0.hex)" +link1="$root/$(pick link1.hex)" \
    +link2="$root/$(pick link2.hex)" +link3="$root/$(pick link3.hex)" \
    +expect="$root/$(pick expect.txt)" $control >run.log 2>&1
grep "^\(PASS\|FAIL\|ERROR\|INFO four_state\)" run.log

if grep -q "^PASS four_state" run.log && ! grep -q "^FAIL four_state" run.log; then
    exit 0
fi
echo "FAIL four_state $case_name, see $build/run.log"
exit 1
