# Hit decoder, out-of-context timing

The hit decoder was synthesized alone and placed and routed out of context on
the LFE5U-85F in CABGA554. The target is 107 MHz, a third above the 80 MHz core
clock. The final RTL meets it on speed grade 8 for all four seeds tried.

```
yosys -p "read_verilog -sv rtl/decoder/hit_decoder_prefetch.v rtl/decoder/hit_decoder_buffer.v \
  rtl/decoder/hit_decoder_output.v rtl/decoder/hit_decoder.v; \
  synth_ecp5 -nowidelut -top hit_decoder -json build/decoder/ooc/hit_decoder.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 \
  --json build/decoder/ooc/hit_decoder.json --seed N
```

## Result

| Speed grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8 | 109.06 MHz | 113.53 MHz | 126.44 MHz | 118.68 MHz |
| 7, for reference | 95.80 MHz | 99.75 MHz | 105.42 MHz | 104.12 MHz |

Grade 7 misses 107 MHz on every seed but stays at least 19% above the 80 MHz
clock. The worst grade-8 path (seed 1) is the merge. It runs from a read-ahead
queue index through the head multiplexers and the double-column compare into
the output stage, mostly in routing:

```
Info:   clk-to-q  0.40  0.40 Source pair[0].store.lifo_queue.read_index_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.17 Source output_stage.slot0_TRELLIS_FF_Q_16.M
Info: 2.19 ns logic, 6.97 ns routing
Info: Max frequency for clock 'clk': 109.06 MHz (PASS at 107.00 MHz)
```

All four hit RAMs were inferred and mapped to block RAM, and the two small
tables to LUT RAM:

```
mapping memory hit_decoder.pair[0].store.lifo_ram via $__PDPW16KD_
mapping memory hit_decoder.pair[0].store.fifo_ram via $__PDPW16KD_
mapping memory hit_decoder.pair[1].store.fifo_ram via $__PDPW16KD_
mapping memory hit_decoder.pair[1].store.lifo_ram via $__PDPW16KD_
mapping memory hit_decoder.module_info via $__TRELLIS_DPR16X4_
mapping memory hit_decoder.queue_ram via $__TRELLIS_DPR16X4_
```

| Resource | Used | Specification's budget per decoder |
|---|---|---|
| DP16KD | 4 | 4 |
| LUT4 | 1,048 | |
| CCU2C | 94 | |
| TRELLIS_DPR16X4 | 14 | |
| Logic cells (nextpnr TRELLIS_COMB) | 1,400 | 900 LUTs |
| Flip-flops | 781 | |

The block RAM budget is met. The LUT budget is not: the decoder takes about
1,400 logic cells against 900. The largest parts are the drain side (four
three-entry read-ahead queues, the head multiplexers and the output stage, about
330 cells) and the tagged output stage that a link-down discard needs. Merging
straight from the block RAM outputs would remove the read-ahead queues, but the
DP16KD clock-to-output of 4.10 ns leaves no room for the compare and the
address multiplexer in a 9.35 ns period, so that was not pursued.

## Failed run and fix

The first routing of the current structure failed on seed 2 at 104.40 MHz.
The path started at a pair's read slot and went through the FIFO end compare,
`hit_ready`, `send_hit`, `module_finish` and the buffer clear into the
synchronous reset of the other pair's read pointer.

We cut it in three places. Each read side now keeps a registered "reads left
to issue" flag in place of a counter compare. A pair's read state is cleared
one cycle after its slot is freed, with issue held off during that cycle, which
costs nothing because the other pair is draining then. The item queue's
non-empty flag is registered as well.

| Grade 8 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Logic cells |
|---|---|---|---|---|---|
| before | 114.04 MHz | 104.40 MHz (fail) | 107.92 MHz | 109.78 MHz | 1,384 |
| after | 109.06 MHz | 113.53 MHz | 126.44 MHz | 118.68 MHz | 1,400 |

## Rerun after the register slice

The decoder's output stage changed with the register slice between each
decoder and the event unit (commit `55adb72`), and the decoder was timed alone
again on commit `8214504`, whose decoder RTL is that of `55adb72`. The same
synthesis was placed with `--placer static` on seeds 1 and 2 of grade 8:

| Grade 8 | Seed 1 | Seed 2 |
|---|---|---|
| clk | 110.50 MHz | 110.98 MHz |

Both meet 107 MHz, with 3 % and 4 % to spare. The worst path of seed 1 now
runs from a LIFO queue's fill count through `module_finish` and the item
queue's pop, 2.48 ns of logic and 6.57 ns of routing. Seeds 3 and 4 and
grade 7 were not rerun.

## Drain sequencer cut

In the routed 12-core image on grade 7 (run 20 of the full-size record) the
worst core path ran inside decoder 0, from `module_done` through the drain
sequencer into the synchronous clear of `trailer_done`, nine LUTs and 14.35 ns.
The same decision sat under every sequencer register. The head entry's parts
were read from the item queue's LUT RAM and decoded into `at_module`,
`at_trailer` and `at_header` against `module_done` and `trailer_done`. From
there `send_hit` compared the 9-bit hit count with zero and `module_finish`
compared it with one, and `entry_finish` then cleared `module_done`,
`trailer_done`, and through `buffer_free` the buffer flags.

We moved that work a cycle ahead, without changing any output cycle:

- The module info carries one-hit and no-hit flags formed at the close, and
  the sequencer keeps `no_hit_left` and `one_hit_left` as registers beside
  `hits_left`.
- The last hit is its own term (`last_hit`), so the finish waits for neither
  the count nor the down edge.
- The parts of each entry sit in a 16 x 3 table of their own, read one entry
  behind the head, and the head's parts are registered.
- `at_module`, `at_trailer` and `at_header` are registers. Their next values
  are formed both for the entry behind the head and for the head as it
  stands, and `entry_finish` picks one.
- The output data and tag are chosen by the part being sent, not by the send
  decision.

In the synthesized netlist `module_done` and `queue_read` no longer reach the
clear of `trailer_done` at all. The longest chain into a sequencer clear now
starts at a read-ahead queue's fill count and runs through `hit_ready`, eight
levels against nine. A lockstep bench (`tb/decoder_lockstep.sh`) runs the new
decoder and that of `main` side by side on random traffic with stalls, link
downs and resets, and compares every port in every cycle. It passes on seeds
1 to 5 with 300 events each, and on seed 6 with 1,000 events, in which the
new decoder pops 3,427 times from behind the head and 24 times while the next
entry is being pushed, finishes 1,128 modules on their last hit, skips 83
discarded modules and withdraws 14 headers. With `one_hit_left` loaded from
a compare with 3 in place of 2, it fails from cycle 434 on seed 1.

Both versions were synthesized and placed as above with `--placer static`
(before: `main` at commit `2df24b0`, after: commit `a2d4246`).

| Run | Before | After |
|---|---|---|
| grade 8, seed 1 | 117.32 MHz | 128.60 MHz |
| grade 8, seed 2 | 114.46 MHz | 127.50 MHz |
| grade 8, seed 3 | 117.43 MHz | 132.38 MHz |
| grade 8, seed 4 | 115.82 MHz | 122.76 MHz |
| grade 7, seed 1 | 103.28 MHz | 112.30 MHz |
| grade 7, seed 2 | 103.39 MHz | 110.86 MHz |
| grade 7, seed 3 | 107.86 MHz | 107.76 MHz |
| grade 7, seed 4 | 102.83 MHz | 111.72 MHz |

Every grade-8 seed gains 7 to 15 MHz. On grade 7 three of the four seeds
now pass 107 MHz where they failed, and seed 3, which already passed, stays
where it was.

```
before, grade 7 seed 1
Info:   clk-to-q  0.46  0.46 Source pair[0].store.lifo_queue.read_index_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.68 Source output_stage.slot0_TRELLIS_FF_Q_15.M
Info: 3.04 ns logic, 6.65 ns routing
after, grade 8 seed 1
Info:   clk-to-q  0.40  0.40 Source pair[1].store.fifo_queue.read_index_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.78 Source output_stage.slot0_TRELLIS_FF_Q_18.M
Info: 2.02 ns logic, 5.76 ns routing
after, grade 8 seed 2
Info:   clk-to-q  0.40  0.40 Source pair[0].store.fifo_queue.fill_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.84 Source queue_fill_TRELLIS_FF_Q_1.DI
Info: 2.02 ns logic, 5.83 ns routing
after, grade 7 seed 1
Info:   clk-to-q  0.46  0.46 Source pair[1].store.fifo_issuing_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.90 Source output_stage.tag0_TRELLIS_FF_Q.CE
Info: 2.33 ns logic, 6.57 ns routing
```

The worst paths left are the merge (a read-ahead queue's index through the
head multiplexers and the double-column compare into the output stage) and
`hit_ready` into the pop and the output stage's tags, nine logic cells each.

| Resource | Before | After |
|---|---|---|
| LUT4 | 1,055 | 1,065 |
| CCU2C | 110 | 106 |
| TRELLIS_DPR16X4 | 14 | 15 |
| Flip-flops | 781 | 797 |
| Logic cells (nextpnr TRELLIS_COMB) | 1,451 | 1,453 |

The four decoders were also placed with the event unit in its timing wrapper
(`tb/event/event_handshake_top.v`, synthesized as above with the event
sources, static placer, seed 1). There the worst core path is in the event
unit's dispatch (`want_r`, `inpipe` or `rr` to `s1_fit`) before and after,
so that run shows no decoder path and only bounds what a decoder path can be.

| Wrapper, seed 1 | Before | After |
|---|---|---|
| grade 8 | 102.09 MHz, 2.57 ns logic, 7.22 ns routing | 96.96 MHz, 2.57 ns logic, 7.74 ns routing |
| grade 7 | 85.32 MHz, 2.97 ns logic, 8.75 ns routing | 83.63 MHz, 2.97 ns logic, 8.98 ns routing |

The dispatch paths have the same logic delay in both and differ only in
routing.

We also tried registering `hit_ready` itself, formed for each outcome of the
two pops. That made the compare of the merge feed the new register through
the pops (ten levels), and grade 7 seed 1 fell to 100.79 and 100.62 MHz in two
forms of it, so it was dropped. The decoder has not been placed in the full
image with these changes, and hold was not checked.

## Clears as logic and the stage's own pop

In run 42 of the full-size record the worst decoder paths on grade 7 were the
finish logic into `trailer_done` and `header_sent` through a sync reset that
synthesis had merged with `rst` (13.27 ns), and the output stage's reset copy
into `tag1`'s enable through `pop` (13.61 ns). Commit `d5393a3` writes the
four drain-state clears as data-input logic and takes the reset out of the
output stage's own pop (`doc/decoder_rtl.rst`). The lockstep bench against
commit `f571379`, which has the decoder of `efcc323`, passes on seeds 1 to 6
with 300 events each, port by port in every cycle.

Both were synthesized as above and placed with `--placer static` (before:
`efcc323`, after: `dc6c475`).

| Run | Before | After |
|---|---|---|
| grade 8, seeds 1 to 4 | 121.73, 136.26, 130.06, 127.40 MHz | 125.47, 134.21, 129.13, 125.75 MHz |
| grade 7, seeds 1 to 4 | 110.55, 106.80, 111.15, 112.26 MHz | 114.21, 112.54, 114.53, 111.73 MHz |
| LUT4 | 1,089 | 1,074 |
| CCU2C | 110 | 106 |

Grade 8 is unchanged within the spread of the seeds. On grade 7 every seed
now passes 107 MHz, and the lowest rises from 106.80 to 111.73 MHz. The worst
path of grade 7 seeds 1 and 2 is now a read-ahead queue's index through the
head merge into the other queue's fill enable (8.76 and 8.89 ns, about 6 ns
of routing).

The change was placed with the rest of run 44 and taken off main again with
it, because that run's committed seed missed the core clock on a merger path
(`runs/full-size-grade8.md`, run 44). It is part of runs 45 to 47 and
came back to main with the RTL of run 47 (commit `ae9d253`).

## Merge choice per pair

Each pair's LIFO-or-FIFO choice is now formed from that pair's head flops, and
`drain_pair` only selects a result, where before it selected the heads in
front of the compare (run 47, grade 7 seed 2: 12.93 ns from `drain_pair` into
a queue's fill enable in the full image). Commands as above, on main
(`b4fe41a`) and on the change (`a968de3`):

| Version | Grade 8 seed 1 | Grade 8 seed 2 | Grade 7 seed 1 |
|---|---|---|---|
| before | 132.42 | 124.83 | 114.01 |
| after | 131.86 | 129.58 | 116.10 |

The worst path of the grade-7 run after the change starts at a LIFO queue's
read index and ends at the other pair's FIFO fill enable (8.61 ns).
`formal/equiv.sh` proves the decoder equal to the one before (2,287 cells),
and `tb/decoder_lockstep.sh` against main passes on seeds 1 to 4 (300 events).
The change went into run 49 (`runs/full-size-grade8.md`) with the crossing
FIFO's read pointer change and was taken off main again with it.

## Buffer count

The first version had two module buffers. A throwaway testbench, which is not
kept in the repository, fed it words back to back with `out_ready` always high.
It showed that a module header often waited for a buffer, because a small
module completed while a large one was still draining. We went to four buffers
in the same four block RAMs, using the upper half of each DP16KD.

| Stream | Two buffers | Four buffers |
|---|---|---|
| model mix, link 0, 12 events | 0.696 words/cycle | 0.914 words/cycle |
| model mix, all links in one stream, 12 events | 0.710 words/cycle | 0.905 words/cycle |
| 256-hit and empty modules alternating | 0.530 words/cycle | 1.000 words/cycle |
| 256-hit module, then four empty ones, repeated | | 0.513 words/cycle |

The last pattern is still slower than the link can deliver, because every
buffer is busy while the large module drains.

## Not checked

- Hold time, because the out-of-context run reports setup only.
- Port paths. In particular, `word_ready` depends on bits 31 to 28 of
  `word_data`, and the crossing FIFO's read data comes straight from its RAM.
  That path is only timed in context.
- Placement next to the rest of the design.
