# Event unit out of context, 12 cores

The event unit was placed with the four hit decoders in its timing wrapper
(`tb/event/event_handshake_top.v`), at 107 MHz, which is the 80 MHz core clock
with the third that the full device takes back. The wrapper now ties core
ports 12 to 23 low, as the 12-core top level does, so the flat netlist drops
their logic. Earlier wrapper figures (for example 96.96 MHz on grade 8 in the
decoder record) had all 24 ports live and are not comparable with these.

```
yosys -p "read_verilog -sv rtl/decoder/hit_decoder_prefetch.v rtl/decoder/hit_decoder_buffer.v \
  rtl/decoder/hit_decoder_output.v rtl/decoder/hit_decoder.v rtl/event/event_slice.v \
  rtl/event/event_table.v rtl/event/event_dispatch.v rtl/event/event_merger.v \
  rtl/event/event_unit.v tb/event/event_handshake_top.v; \
  synth_ecp5 -nowidelut -top event_handshake_top -json build/ooc/event.json"
nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --placer static \
  --freq 107 --json build/ooc/event.json --seed N --sdf build/ooc/event.sdf
```

The worst path per endpoint register was read from the routed SDF with a
longest-path search (a throwaway script, not kept in the repository). Its worst
figure agrees with nextpnr's critical path to 0.01 ns.

## Result

Before is main at 563b5e8 with the 12-core wrapper, after is 1d65782. Grade 8
seeds 1 and 2 and grade 7 seed 1 were run at every step. Grade 8 seed 3 and
grade 7 seed 2 were added at the end, because the seeds move by several MHz.

| Run | Before | After |
|---|---|---|
| grade 8, seed 1 | 104.53 MHz, 2.75 ns logic, 6.81 ns routing | 111.94 MHz, 2.81 ns logic, 6.12 ns routing |
| grade 8, seed 2 | 105.62 MHz, 2.52 ns logic, 6.95 ns routing | 110.38 MHz, 2.02 ns logic, 7.05 ns routing |
| grade 8, seed 3 | 107.83 MHz, 2.52 ns logic, 6.76 ns routing | 112.59 MHz, 2.19 ns logic, 6.69 ns routing |
| grade 7, seed 1 | 94.16 MHz, 3.12 ns logic, 7.50 ns routing | 88.46 MHz, 2.75 ns logic, 8.56 ns routing |
| grade 7, seed 2 | 89.47 MHz, 3.18 ns logic, 8.00 ns routing | 91.35 MHz, 2.75 ns logic, 8.20 ns routing |

| Worst path ending in the event unit | Before | After |
|---|---|---|
| grade 8, seed 1 | 9.57 ns, `want_r` to `s1_fit` | 8.74 ns, merger `free_held` to `ring_used` |
| grade 8, seed 2 | 9.47 ns, `want_r` to `s1_fit` | 8.65 ns, merger `sword` to `unread` |
| grade 8, seed 3 | 9.27 ns, `inpipe` to `s1_fit` | 8.67 ns, table `st` to a slice's `head_valid` |
| grade 7, seed 1 | 10.62 ns, `want_r` to `s1_fit` | 10.52 ns, slice head to the table's `e_item` |
| grade 7, seed 2 | 11.18 ns, `want_r` to `s1_fit` | 10.26 ns, slice head to the table's `mismatched` |

Every grade-8 run now passes 107 MHz, and its worst path is inside a decoder
(a LIFO or FIFO read index to a queue fill). In no run is a dispatch path the
worst of the unit. On grade 7 the worst
path of the wrapper is in decoder 3 on both seeds (11.31 and 10.95 ns, from a
LIFO fill count to the output stage's `tag1` enable), so the grade-7 figure
now follows the decoders' placement and seed 1 is lower than before. Inside
the unit the worst grade-7 path is the event table's item select from a slice
head, 10.26 to 10.52 ns. It was 9.43 ns on seed 1 before and grew with the
placement alone.

```
before, grade 8 seed 1
Info:   clk-to-q  0.40  0.40 Source u_event_unit.u_dispatch.want_r_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.57 Source u_event_unit.u_dispatch.s1_fit_TRELLIS_FF_Q_11.DI
Info: 2.75 ns logic, 6.81 ns routing
before, grade 7 seed 2
Info:   clk-to-q  0.46  0.46 Source u_event_unit.u_dispatch.want_r_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  11.18 Source u_event_unit.u_dispatch.s1_fit_TRELLIS_FF_Q_1.DI
Info: 3.18 ns logic, 8.00 ns routing
after, grade 8 seed 1
Info:   clk-to-q  0.40  0.40 Source decoder[1].u_hit_decoder.pair[1].store.lifo_queue.read_index_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.93 Source decoder[1].u_hit_decoder.pair[1].store.lifo_queue.fill_TRELLIS_FF_Q_1.CE
Info: 2.81 ns logic, 6.12 ns routing
after, grade 7 seed 1
Info:   clk-to-q  0.46  0.46 Source decoder[3].u_hit_decoder.pair[1].store.lifo_queue.fill_TRELLIS_FF_Q.Q
Info:      setup  0.00  11.31 Source decoder[3].u_hit_decoder.output_stage.tag1_TRELLIS_FF_Q.CE
Info: 2.75 ns logic, 8.56 ns routing
```

## Cause

Before the change every run had the same two paths at the top. S0 picked a
link from `want_r`, `inpipe` and `rr`, selected that link's block count and
queue units, and fed them to 12 five-bit and 12 seven-bit comparators against
`nfree` and `room`, all in one cycle. The picked size fanned out to carry
chains spread over the dispatch, and on grade 8 seed 1 the last hop from the
size multiplexer to a comparator alone was 1.35 ns. Behind them came S3's
block ranks (`s3_mask` to `c_alloc`, 9.94 ns on grade 7), whose separate
counts synthesis had shared into one chain (seven LUT levels from `rank[4]` to
`rank[14]`), and the merger's free port (`dropping_r`,
`rcount` or `hold` through the port arbitration and the unread turn into the
other link's `seq`, up to 12 LUT levels).

## Fix

- Fit and budget are registered per link and core (`fit_r`, `budget_r`) from
  the head item, as the events page and the dispatch model already describe,
  and S0 only selects one link's two vectors. They read the core state a cycle
  earlier than before. The only commit that this misses is one in C3, and that
  core is already busy in the base vectors.
- The budget compares the head's hit count with a per-core hit room, worked out
  at S3 from the units left after the running module. An exhaustive check over
  every room value (0 to 127) and hit count (0 to 511) found `units(h) <= r`
  equal to `h < hit_room(r)` everywhere. A first table that was one too large
  above 17 units failed it with 31 mismatches.
- S3 counts ranks from nibble counts. An exhaustive check of `rank` and
  `alloc` over all 65,536 masks and 16 block counts found no mismatch.
- S0 builds a one-hot grant from the wishes, `inpipe` and `rr`, and selects
  the picked link's fields with it by AND-OR. The old pick rebuilt the link
  number with an adder after the rotated priority. The S1 fields are loaded
  on every cycle, because they are read only with `s1_valid`. An exhaustive
  check of the grant against the rotated priority over all 1,024 wishes,
  requests and turns found no mismatch.
- The merger tests a flat `port_free` in place of the port busy flag and the
  FIFO take, keeps `holding` (hold-off count not zero) and `ring_used` (ring
  count not zero) as registers, and uses `ring_in` and `ring_pop` only to pick
  the next ring count. Each link's sequencer and pop registers are written
  from their own link's condition instead of through `lu_link`.

The intermediate netlists show how much the seeds move. A step that takes one
path away often lets the placer lengthen another by a few hundred
picoseconds, so only the last column is a result.

| Netlist | grade 8 s1 | grade 8 s2 | grade 7 s1 |
|---|---|---|---|
| main | 104.53 | 105.62 | 94.16 |
| registered fit and budget | 100.90 | 109.78 | 90.41 |
| and the hit room | 94.82 | 101.37 | 92.46 |
| and nibble ranks | 107.65 | 95.35 | 87.36 |
| and the flat port test, `holding` | 106.84 | 109.63 | 92.24 |
| and `ring_used` | 114.81 | 114.01 | 92.06 |
| and one write per link (44aaecc) | 111.51 | 107.96 | 94.30 |
| and the one-hot grant (1d65782) | 111.94 | 110.38 | 88.46 |

The worst paths of the second and third rows were `budget_r` from the slice
head through the units lookup (9.91 ns), and in the three rows after that the
merger's `seq[1]` (9.86 to 11.45 ns). On 44aaecc, grade 8 seed 3 gave
116.00 MHz and grade 7 seed 2 97.04 MHz, the latter limited by the S0 pick
(`want_r` to `s1_tag`, 10.31 ns), which the grant then removed.

## Size

| Netlist | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB (nextpnr) |
|---|---|---|---|---|
| wrapper, main | 12,784 | 1,089 | 6,770 | 16,260 |
| wrapper, 1d65782 | 12,965 | 1,366 | 6,911 | 17,287 |
| `event_dispatch` alone, 12 cores, main | 3,486 | 153 | 1,234 | |
| `event_dispatch` alone, 12 cores, 1d65782 | 3,616 | 432 | 1,368 | |

Almost all of the growth is the 96 per-link comparators, which synthesis puts
on carry chains. The dispatch grows by about 690 LUT sites (LUT4 plus two per
CCU2C) and the wrapper by 1,027 packed cells, about 1.2 % of the device.
Writing the comparators as plain gates saved 130 LUT sites of the dispatch in
synthesis. It was not placed, so it was not kept.

We also tried keeping the merger's `unread` flag in a spare bit of the stack
RAM, worked out from the latched completion at the push, to take the 16-bit
reduction off the `sword` to `unread` path. The unit bench passed, but the
wrapper grew by 242 LUT4, because the flag no longer shared `read_mask_of`
with `rmask` and `umask`. It was not placed and was dropped.

## Checks

- Event unit bench, `python3 tb/event/run.py --sim verilator`: 25 of 25 pass on
  every netlist above, except that the nibble ranks were first simulated
  together with the next row's changes. Its printed figures (module placement cycles, header
  waits) are the same as on main.
- The exhaustive checks of the hit room, the ranks and the grant (above) were
  throwaway Icarus benches that force the dispatch's registers and call its
  functions. They are not kept in the repository.
- Lint, `python3 flow/flow.py lint --build build`: passes.
- Top-level cases with Verilator (`python3 tb/run.py top <case> --sim
  verilator`), 13 of 13 pass on 44aaecc and again on 1d65782: `mix_short`,
  `hand_stall`, `hand_stall_loss`, `reserve_core`, `skipped_events`,
  `silent_member`, `hand_clock_loss`, `hand_framing_loss`,
  `rejoin_after_clock_loss`, `restart_restored_header`,
  `restart_upset_header`, `hand_reset_core` and `hand_reset_out`.
- Full-rate run, `sh tb/perf/run.sh` (300 events of the mix, 12 cores), on
  44aaecc and again on 1d65782: every check passes, all 166,401 words match
  the model, and no word is dropped. The largest latency is 8.19 us (median
  4.53 us) and the largest crossing FIFO peak 98 words (link 2). The same run
  on main's RTL (passed in with `RTL_LIST`, as in the full-rate record) gives a
  report that is identical line for line to both, including the core loads
  and every FIFO peak, so the later view of the core state delayed no module
  in this run. All three runs show the merger's command FIFOs reaching 16 of
  16, with no write offered while full.

## Not checked

- Hold, because the out-of-context run reports setup only.
- The full image. The 12-core image was not placed with this unit.
- Grade 8 seed 4, grade 7 seeds 3 and 4.
- `formal/dispatch.m` was not rerun. It already registers fit and budget per
  link, so the RTL now follows it more closely than before.
- The merger's `sword` to `unread` path, long in context, was not changed. Out
  of context it is 8.65 ns on grade 8 seed 2.

## Registered done ready

In the 12-core image of run 41 the worst core path of grade 8 seed 1 and of
both grade-7 jobs ran from the merger's grant through `take_done` out to one
core's done handshake, back into the merger's candidate logic and on to
another core's `module_ready` (13.19 ns on grade 8, 11.89 ns of it routing).
Commit `dcaf5c3` makes each core's `core_done_ready` a flop, set from the
next values of the flops that `take_done` reads. The wrapper above, same
commands, before (`cd52f58`) and after (`dcaf5c3`):

| Run | Before | After |
|---|---|---|
| grade 8, seed 1 | 111.94 MHz | 105.14 MHz |
| grade 8, seed 2 | 110.38 MHz | 111.06 MHz |
| grade 7, seed 1 | 88.46 MHz | 95.79 MHz |

The before figures equal those of `1d65782` above to the hundredth. The worst
path of the seed that fell is not in the merger. It runs from link 2's slice
head through the event table's pick into `e_item` (9.51 ns, 7.32 ns of it
routing). On grade 7 it is decoder 0's merge into a read-ahead queue's fill
count. The wrapper ties the cores' side off, so the path the change removes
is not in these runs, only the merger's new next-take logic, which is not the
worst path of any of them.

The flop is compared with `take_done` decoded by `grant_core` in every
simulated cycle. That check stopped 5 of the 25 event-unit cases with the
`pop_now` term left out of the next-take formula, and all 25 pass without the
fault. The merger model now fails with "granting a candidate that is no
longer offered" if a candidate can be the core being taken, and passes as
committed (758,130 states, 75 s). With this change alone on the tree, both
full-rate spacings pass: at 160.4 M hits/s the largest latency is 8.20 us,
and at 177.4 M hits/s the crossing FIFO peak is 423 of 512, the figures of
the rerun on `637d7ac` in the full-rate record (the whole reports were not
compared line by line).
