#!/bin/sh
# Runs the hit decoder in the tree against the decoder of a git revision, port
# by port in every cycle, on a random word stream. With LATE_OUTPUT=1 the two
# are compared by the items, counter pulses and word_ready they deliver, which
# allows the tree's output to come later than the revision's. DECODER_DIR
# names another folder of decoder sources to test in place of rtl/decoder.
# usage: tb/decoder_lockstep.sh [revision] [seed] [events]
set -e
revision=${1:-HEAD}
seed=${2:-1}
events=${3:-300}
root=$(cd "$(dirname "$0")/.." && pwd)
decoder=${DECODER_DIR:-$root/rtl/decoder}
work=${BUILD_DIR:-$root/build/decoder_lockstep}/$seed.$$
mkdir -p "$work"

# reference decoder with every module renamed
for file in hit_decoder_prefetch hit_decoder_buffer hit_decoder_output hit_decoder; do
    git -C "$root" show "$revision:rtl/decoder/$file.v" \
        | sed -e 's/\bhit_decoder\(_prefetch\|_buffer\|_output\)\?\b/ref_&/g' > "$work/ref_$file.v"
done

iverilog -g2012 -o "$work/lockstep.vvp" "$root/tb/decoder_lockstep_tb.v" \
    "$work/ref_hit_decoder_prefetch.v" "$work/ref_hit_decoder_buffer.v" \
    "$work/ref_hit_decoder_output.v" "$work/ref_hit_decoder.v" \
    "$decoder/hit_decoder_prefetch.v" "$decoder/hit_decoder_buffer.v" \
    "$decoder/hit_decoder_output.v" "$decoder/hit_decoder.v" \
    "$root/rtl/event/event_slice.v"
vvp -n "$work/lockstep.vvp" +seed=$seed +events=$events +late_output=${LATE_OUTPUT:-0} > "$work/log.txt"
grep -E "^(events|pops|taken|LOCKSTEP|ERROR)" "$work/log.txt" | head -20
if grep -q "LOCKSTEP PASS" "$work/log.txt"; then
    rm -rf "$work"
else
    echo "log kept in $work"
    exit 1
fi
