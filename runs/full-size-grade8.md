# Full-size runs on grade 8

These runs put the whole design on the LFE5U-85F in CABGA554, speed grade 8,
with `python3 flow/full_run.py --cores N --seeds S` (synthesis with
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --placer static` with the pin
constraints and the edge-clock script). The control port is in the image
from commit `277ab9d` on, and the runs before that cover the data path with
its clocks and real I/O only. Grade-7 runs are recorded here too.

## Run 1: 24 cores do not fit

Commit `5ce2dc4` (the core before its area reduction), `--cores 24`.

```
Info: 	          TRELLIS_FF:   72938/  83640    87%
Info: 	        TRELLIS_COMB:  151019/  83640   180%
Info: overlap: COMB=99.9%, FF=99.6%, RAM=99.2%, MUL=99.0%
```

The placer could not spread the design and the run was stopped during global
placement. One core then placed as 5,233 LUT sites out of context, against
about 1,550 in the requirements' estimate, so 24 of them need 126,000 LUT sites
on their own.

The fix that followed had two parts. The core was reduced to 4,328 LUT sites
and 2,302 flip-flops (`runs/core-ooc.md`, "Area reduction"), and the pool was
cut to 12 cores. On the model's mix a core costs 4.97 cycles per hit
(`runs/model-mix.md`), so 12 cores at 80 MHz give 193 M hits/s against the
192 M hits/s gate. The top-level cases at the pins then showed that 12 cores
taking only idle modules fell behind the links and dropped hits, and the
distributor now lets a module of at most 64 hits wait in a busy core's second
slot.

## Run 2: 8 cores, stopped before routing

Commit `5ce2dc4`, `--cores 8`. This run was meant to time every unit but the
cores in context. It was stopped by mistake after placement, so only the
placer's estimates exist:

```
Info: 	        TRELLIS_COMB:   59868/  83640    71%
Info: Max frequency for clock              '$glbnet$clk_core': 21.59 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_out': 110.02 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_ser': 144.95 MHz (FAIL at 200.00 MHz)
```

Out of context the event unit reached only 15.24 MHz. Its core allocation (link
choice, fit test on 24 cores, priority pick and block list) was one
combinational path. The allocation is now pipelined over a pick, a list and a
commit cycle, which took the unit to 34.14 MHz out of context. Its next path is
still the pick, from the chosen link's hit count through the fit test on 24
cores. The `clk_ser` figure is the placer's estimate and was not routed.

## Run 3: 12 cores, placed but not routed

Commit `3ade51b` (the default pool of 12 cores, before the allocator was
pipelined), seeds 1 and 2 side by side. Both placed. The router then made very
slow progress: on seed 1, after 1,307 s it still had 295,756 of its 299,231
arcs to route, with most routed arcs ripped up again. It had not finished
when it was stopped, so there is no routed timing, hold figure, crossing
report or bitstream from this run.

```
Info: Routing 299231 arcs.
Info:      16000 |     5913      10086 |  511   489 |    295756|     105.12    1307.14|
```

```
Info: 	          TRELLIS_FF:   36328/  83640    43%
Info: 	        TRELLIS_COMB:   72239/  83640    86%
Info: 	              DP16KD:      72/    208    34%
Info: 	          MULT18X18D:      48/    156    30%
Info: Max frequency for clock              '$glbnet$clk_core': 17.99 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_out': 120.64 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_ser': 162.95 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_rx0': 206.57 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_rx2': 150.49 MHz (PASS at 100.00 MHz)
```

These are the placer's estimates on seed 1. The core clock is held by the event
unit's allocation path, which was pipelined afterwards (34.14 MHz out of
context, still far from 107 MHz). The `clk_ser` estimate, 163 MHz in context
against 342 to 364 MHz for the output links alone, was not traced further.

| Clock | Target | Estimate after placement, seed 1 |
|---|---|---|
| clk_core | 80 MHz | 17.99 MHz, fails |
| clk_out | 100 MHz | 120.64 MHz |
| clk_ser | 200 MHz | 162.95 MHz, fails |
| clk_rx0 to clk_rx3 | 100 MHz | 150.49 to 206.57 MHz |

## Run 4: router2 on 12 cores, old event unit

Commit `b9d76b5` (the event unit of `rtl/merge`, 12 cores), seeds 1 and 2 with
`--router router2 --threads 4`, since router1 had stalled in run 3. Placement
took 28 minutes. Router2 brought the overused wires down to about 6,800 by
iteration 14 and then let them grow again every iteration:

```
Info:     iter=14 wires=1286101 overused=6823 overuse=6875 archfail=NA
Info:     iter=30 wires=1338960 overused=15034 overuse=15237 archfail=NA
```

Both seeds were stopped at iteration 30 and 15.

## Run 5: 12 cores with the model-checked event unit

The event unit of `rtl/event` replaced the old one (commit `9ab8f9e`), built
from its working copy just before that commit. It is smaller in context, 50,611
LUT4 and 7,161 CCU2C for the design against 52,081 and 7,084, but the device
stays at 85 % of its logic cells:

```
Info: 	        TRELLIS_COMB:   71303/  83640    85%
Info: Max frequency for clock              '$glbnet$clk_core': 42.65 MHz (FAIL at 80.00 MHz)
```

Router2 behaved as in run 4 on both seeds (7,525 overused wires at iteration
17, 12,486 at iteration 29), and a third job with the HeAP placer instead of
the static one ended placement with 634,290 of wire against 433,850 and still
had 41,281 overused wires at iteration 7. All three were stopped.

## Run 6: 8 cores, the first routed top level

To see whether router2 fails on congestion alone, the design was built with
`--cores 8` (62 % of the logic cells), from the working copy of `rtl/event`
about an hour later, still before commit `9ab8f9e`. Router2 came down to 165 overused wires
at iteration 37, then climbed to 1,797 by iteration 111 and was stopped.
Router1 on the same netlist and seed finished in 961 s:

```
Info: 	        TRELLIS_COMB:   52415/  83640    62%
Info: 	              DP16KD:      70/    208    33%
Info: 	          MULT18X18D:      48/    156    30%
Info: Routing complete.
Info: Router1 time 961.09s
Info: Max frequency for clock               '$glbnet$clk_ser': 250.19 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_out': 133.14 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_core': 75.35 MHz (FAIL at 80.00 MHz)
```

There is no hold violation, and `ecppack` packed a bitstream. The receive
clocks reach 165.56 to 204.71 MHz. So the flow's default went back to router1
(commit `8f8e964`). Its picture was replaced by that of run 18, which
uses the same colours, one a unit:

| Unit | Colour | Unit | Colour |
|---|---|---|---|
| core0 to core7 | green, yellow, blue, orange, purple, cyan, magenta, lime | event_unit | cream |
| decoder0 to decoder3 | pink, teal, lavender, brown | output_path | grey |
| link_rx0 to link_rx3 | maroon, mint, olive, apricot | clock_reset | red |

The routed crossing report found four problems. Each receiver's hold request
into its receive domain was decoded from the restart state by a LUT in front
of the synchronizer, so a glitch as the state changed could be taken as a
request, and the same decodes drove the `ECLKSYNCB` stop and the divider
reset. They come from flip-flops since commit `3d83e9a`. Every Gray-pointer
group passed its skew limit of half the sending period.

The worst core-clock path is the merger's command decision, from the output
side's reset flop through the free FIFO's read state, the merger's block
return, the command FIFO's write qualification and back into the merger's
link state: 13.27 ns, of which 11.08 ns is routing.

```
Info:   clk-to-q  0.40  0.40 Source u_output_path.core_reset_TRELLIS_FF_Q.Q
...
Info:                          Sink u_output_path.output_link[1].u_cmd_fifo.write_LUT4_Z.D
...
Info:      setup  0.00 13.27 Source u_event_unit.u_merger.lhead[1]_TRELLIS_FF_Q_8.CE
Info: 2.19 ns logic, 11.08 ns routing
```

Out of context the FIFO flags were ports and were not timed, which is why the
unit alone reached 99.7 to 108.0 MHz.

## Run 7: 2 cores, `make full CORES=2 SEEDS="1 2"`

Commit `10af12b`, router2 (before `8f8e964`), which converged here in 117 and
177 s. This run exercises every stage of `make full` on the whole top level
with a small pool.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 80 MHz | 73.05 MHz, fails | 75.73 MHz, fails |
| clk_out | 100 MHz | 125.36 MHz | 130.14 MHz |
| clk_ser | 200 MHz | 256.41 MHz | 240.85 MHz |
| clk_rx0 to clk_rx3 | 100 MHz | 151.08 to 184.95 MHz | 160.88 to 175.75 MHz |
| hold violations | | 0 | 0 |

```
PASS crossings: 51 groups, 0 problems
bitstream: packed
```

An earlier 2-core build from just before `3d83e9a`, routed on seed 1, gave
68.13 MHz on the core clock, 98.46 MHz on out and 186.88 MHz on ser. Its out
path ran from one output link's sequencer through the shared free-block
conflict logic into the other link's sequencer, and its ser path was one
reset flop driving both links' serializers 4.66 ns away.

## Run 8: 12 cores with router1

Commit `8f8e964`, seeds 1 and 2. Placement estimates:

```
Info: 	        TRELLIS_COMB:   71756/  83640    85%
Info: Max frequency for clock              '$glbnet$clk_core': 42.19 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_ser': 169.81 MHz (FAIL at 200.00 MHz)
```

Seed 1 still had 207,188 arcs to route after 145,000 iterations (1,974 s)
and was stopped so that seed 2 could have the processor time. Seed 2 came down to about 17,000
arcs after 576,000 iterations (3,092 s) and then stayed between 17,000 and
21,000, each thousand iterations taking longer. After 5,824 s of routing it
still had 18,914 arcs left, at 259 s a thousand iterations, and it had not
finished when this record was written.

```
Info:     576000 |   173215     396013 |  257   743 |     17146|       2.32    3092.23|
Info:     607000 |   183090     417054 |  250   750 |     18228|      93.24    4366.58|
Info:     618000 |   187363     423781 |  494   506 |     18914|     258.78    5823.50|
```

Without the control port the design fills 85 % of the logic cells, and the
router cannot clear the last congested regions. With the control port
(commit `277ab9d`) it packs at 93 %.

## Run 9: the merger's FIFO flags, a reset tree and the decoder's commit

After run 6 the merger took the output FIFOs' flags through registers
(commit `849771f`). Built with 2 cores from a copy of the tree of that time
with the new merger, the core clock reached 83.55 and 93.20 MHz on seeds 1
and 2, against 86.36 MHz on seed 1 without it, so the 80 MHz clock itself was
met there. The worst path on seed 1 moved to the core reset, one flop whose
net crossed the die in 3.6 ns on its way into the event table.

So every core-domain unit now takes the core reset from a flop of its own
(commit `d0bbc83`). All copies assert with `rst_core` and release in the
same cycle, one after it, and they carry `keep` so that synthesis does not
merge them again. With that, seeds 1 and 2 gave 78.67 and 74.47 MHz, and on
both the worst path was the handshake between a decoder and the event unit:
from the decoder's output slot through the dispatch pipeline's block fit and
the table's take decision to `dec_ready`, then through the decoder's commit
into the two adders of its held-hit count, 12.7 ns in all.

```
Info:   clk-to-q  0.40  0.40 Source decoder[2].u_hit_decoder.output_stage.slot1_TRELLIS_FF_Q_21.Q
Info:      logic  0.18  1.19 Source u_event_unit.u_dispatch.s3_item_LUT4_Z_17_D_LUT4_Z_1_D_LUT4_Z.F
Info:      logic  0.18  5.34 Source u_event_unit.u_table.e_takes_LUT4_B_Z_LUT4_Z.F
Info:      logic  0.18  8.15 Source decoder[2].u_hit_decoder.commit_LUT4_Z.F
Info:      logic  0.35  9.93 Source decoder[2].u_hit_decoder.module_info.0.5_DO_2_..._CCU2C_COUT$CCU2_
```

The decoder now forms both sums without the commit and lets the commit pick
one (commit `1265640`). The carry chains left the path, but the clock did not
rise: 72.82 and 75.60 MHz. The same tree without the reset copies gave 86.42
and 77.56 MHz, so the copies were dropped again (commit `0d31c01`); they had
only moved the long net in front of themselves. The worst path on all four is
now the handshake itself, 11.6 to 13 ns from a decoder's output slot through the
dispatch pipeline's fit test (`want`, `blocks`) and `dec_ready` back into the
decoder's output stage and its discard counter. The next step is a register
slice between each decoder and the event unit. It needs care, because the
decoder may withdraw an offered item while its link is down and a slice
would have taken it already.

| Netlist, 2 cores, grade 8 | clk_core seed 1 | seed 2 | Worst core path |
|---|---|---|---|
| `10af12b` (run 7) | 73.05 MHz | 75.73 MHz | merger and output FIFOs |
| merger flags registered | 83.55 MHz | 93.20 MHz | core reset net; decoder |
| and the reset tree | 78.67 MHz | 74.47 MHz | decoder to event unit handshake |
| and the decoder's commit | 72.82 MHz | 75.60 MHz | the handshake itself |
| without the reset tree (`0d31c01`) | 86.42 MHz | 77.56 MHz | the handshake itself |

## Run 10: grade 7, 2 cores

`make full CORES=2 SPEED=7 SEEDS=1` on commit `277ab9d` (with the control
port, before the merger change of run 9). Router1 finished in 312 s.

| Clock | Target | Grade 7, seed 1 |
|---|---|---|
| clk_core | 80 MHz | 52.65 MHz, fails |
| clk_out | 100 MHz | 119.53 MHz |
| clk_ser | 200 MHz | 237.14 MHz |
| clk_eth | 125 MHz | 132.45 MHz |
| clk_rx0 to clk_rx3 | 100 MHz | 132.50 to 154.46 MHz |
| hold violations | | 0 |

```
PASS crossings: 77 groups, 0 problems
bitstream: packed
```

The core clock's worst path on grade 7 is the same decoder to event unit
handshake as in run 9, 19 ns long.

## Run 11: where the 12-core image congests

Commit `0a57aef`, 12 cores with the control port, seed 1, placed with the
static placer and routed with router2 (`--router2-heatmap`) only to see where
the overuse sits. It packed at 94 % of the logic cells:

```
Info: 	          TRELLIS_FF:   42788/  83640    51%
Info: 	        TRELLIS_COMB:   79433/  83640    94%
Info:     iter=9 wires=1413951 overused=20337 overuse=20611 archfail=NA
```

The job was stopped at iteration 9. Summed over the overused wires of
iteration 8 by the unit that owns each net, the clustering cores take most
(grids 13,984, centroid units 6,042, the rest of the cores 9,472), then the
dispatch (3,625), the decoders (2,905) and the core data buses (1,008). By
place, the overuse of an 8 x 8-tile block is 100 to 400 over most of the die
and 1,000 to 1,500 in a patch at the middle, where the event unit, the
decoders and the twelve core buses meet. So the fix was area first: the core
and the event unit were made smaller (runs 12 and 13). A synthesis without
`-nowidelut` was also tried on the tree of run 13 before the event unit
change; it packed at 85 % against 83 % and was dropped.

## Run 12: a working copy at 82 %

A copy of the working tree at about 05:20 UTC (the smaller core and control
port in progress, before commit `ac83431`), 12 cores, seeds 1 and 2, router1.
It packed at 82 % (69,112 logic cells). Seed 1 came down from 132,484 arcs
left after 1,646 s of routing to 44,990 after 5,306 s, and seed 2 stayed near
171,600. Both were stopped then, seed 1 by mistake while it was still gaining,
so this copy has no routed result. The placer's estimate on seed 1 was 59.47
MHz for the core clock and 156.18 MHz for the ser clock.

## Run 13: 2 cores on the committed tree, every clock met

`make full CORES=2 SEEDS="1 2"` on commit `55adb72`, which has the register
slice between each decoder and the event unit, the smaller core and the
control port changes. Both seeds meet every clock with no hold violation, the
routed crossing report passes and the bitstream packs.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 80 MHz | 90.45 MHz | 89.12 MHz |
| clk_out | 100 MHz | 130.50 MHz | 140.25 MHz |
| clk_ser | 200 MHz | 259.74 MHz | 315.96 MHz |
| clk_eth | 125 MHz | 166.14 MHz | 159.92 MHz |
| clk_rx0 to clk_rx3 | 100 MHz | 140.21 to 177.75 MHz | 152.02 to 172.77 MHz |
| hold violations | | 0 | 0 |

```
PASS crossings: 77 groups, 0 problems
bitstream: packed
```

The decoder and event-unit loop of run 9 is gone. The worst core-clock path
now starts and ends in the event unit, from a slice's head register through
the dispatch's wish and take decision back into the slice's skid register,
11.06 ns with 8.68 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_event_unit.g_slice[2].u_slice.head_TRELLIS_FF_Q_23.Q
Info:      logic  0.18  3.98 Source u_event_unit.u_dispatch.want_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z.F
Info:      setup  0.00 11.06 Source u_event_unit.g_slice[2].u_slice.skid_valid_TRELLIS_FF_Q.DI
Info: 2.38 ns logic, 8.68 ns routing
```

So the 80 MHz clock is met with 11 % to spare on both seeds, but not the
107 MHz aim, and clk_eth misses its 167 MHz aim in context. A decode of the
slice head (kind, oversized) registered on entry is the next step.

## Run 14: 12 cores on the committed tree

`make full CORES=12 SEEDS="1 2 3 4"` on commit `55adb72`. It packs at 82 %
of the logic cells, with 95 block RAMs and 96 multipliers:

```
Info: 	              DP16KD:      95/    208    45%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	          TRELLIS_FF:   45091/  83640    53%
Info: 	        TRELLIS_COMB:   68935/  83640    82%
Info: Routing 312145 arcs.
```

Placement took 819 s on seed 1, with estimates of 57.95 MHz for the core clock,
136.80 MHz for ser and 118.53 MHz for eth. Router1 then stalled on all four
seeds at about 170,000 arcs (280,000 on seed 3), at 64 to 111 s a thousand
iterations, and the jobs were stopped after about 1,600 to 1,760 s of routing:

```
seed 1:  259000 |  62486  196322 |  478  522 |  171474 |  111.31  1565.92
seed 2:  248000 |  56946  190804 |  485  515 |  170614 |   99.35  1758.63
seed 3:   99000 |  29902   69097 |  443  557 |  280461 |   64.36  1735.16
seed 4:  258000 |  57927  199865 |  414  586 |  169565 |   91.10  1621.19
```

This is the third attempt at routing the 12-core image, after router2 (runs 4
and 5) and router1 at 85 % (run 8). Cutting the core and the event unit took
the image from 94 % to 82 %, which was not enough for router1 on these seeds.

## Run 15: 2 cores with the decoded slice head, grade 8

`make full CORES=2 SEEDS="1 2"` on commit `0413895`, which decodes each item
once as it enters the event unit's input slice. Router1 finished in 172 s and
267 s. Both seeds meet every clock with no hold violation, the routed
crossing report passes and the bitstream packs. The image takes 29,619 logic
cells, 19,693 flip-flops, 55 block RAMs and 16 multipliers.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 80 MHz | 99.36 MHz | 91.63 MHz |
| clk_out | 100 MHz | 143.39 MHz | 139.10 MHz |
| clk_ser | 200 MHz | 269.98 MHz | 280.03 MHz |
| clk_eth | 125 MHz | 166.44 MHz | 159.41 MHz |
| clk_rx0 to clk_rx3 | 100 MHz | 155.09 to 165.76 MHz | 155.57 to 169.09 MHz |
| hold violations | | 0 | 0 |

```
PASS crossings: 77 groups, 0 problems
bitstream: packed
```

The slice-to-dispatch path of run 13 is gone. The worst core-clock paths are
now a decoder's output-stage reset into the control port's core-domain
counter enables (seed 1, 10.06 ns, 7.86 ns of it routing) and the merger's
`sword` register into its `unread` flag (seed 2, 10.91 ns, 8.54 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source decoder[0].u_hit_decoder.output_stage.rst_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.06 Source u_control_port.core_far.take_LUT4_D_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B0_TRELLIS_FF_Q.CE
Info: 2.20 ns logic, 7.86 ns routing
```

The core clock has 24 % and 15 % to spare, still short of the 107 MHz aim.

## Run 16: 2 cores with the decoded slice head, grade 7

`python3 flow/full_run.py --speed 7 --seeds 1 2 --cores 2` (the same stages as
`make full CORES=2 SPEED=7 SEEDS="1 2"`) on commit `0413895`. Router1 finished
in 175 s and 232 s. Both seeds meet every clock on grade 7 with no hold
violation; the crossing report passes and the bitstream packs. This is the
first grade-7 image that meets the core clock (run 10: 52.65 MHz).

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 80 MHz | 83.06 MHz | 81.99 MHz |
| clk_out | 100 MHz | 123.73 MHz | 113.97 MHz |
| clk_ser | 200 MHz | 226.40 MHz | 246.79 MHz |
| clk_eth | 125 MHz | 141.22 MHz | 137.46 MHz |
| clk_rx0 to clk_rx3 | 100 MHz | 133.74 to 150.31 MHz | 137.70 to 150.13 MHz |
| hold violations | | 0 | 0 |

The margin is 4 % and 2 %. The worst core-clock paths are the merger's
`load_valid` into the control port's core-domain counter enables (seed 1,
12.04 ns, 9.71 ns routing) and a decoder's LIFO read index into its output
stage (seed 2, 12.20 ns, 9.45 ns routing). A 2-core image is not the product:
the full pool has not been run on grade 7.

## Run 17: 10 cores, grade 8

`make full CORES=10 SEEDS="1 2"` on commit `0413895`. It packs at 72 % of the
logic cells (61,018), 87 block RAMs and 80 multipliers. Router1 finished seed 1
in 5,780 s; seed 2 still had 136,052 arcs left after 10,619 s and was stopped,
so it is not timed. Seed 1 meets every clock but the core clock, with no hold
violation; the crossing report passes and the bitstream packs.

| Clock | Target | Seed 1 |
|---|---|---|
| clk_core | 80 MHz | 75.39 MHz, fails |
| clk_out | 100 MHz | 131.20 MHz |
| clk_ser | 200 MHz | 235.74 MHz |
| clk_eth | 125 MHz | 155.16 MHz |
| clk_rx0 to clk_rx3 | 100 MHz | 158.73 to 174.70 MHz |
| hold violations | | 0 |

## Run 18: 12 cores, the full pool, routed on grade 8

`make full CORES=12 SEEDS="1 2 3 4"` on commit `0413895`, the fourth attempt
at the 12-core image. It packs at 82 % of the logic cells (68,874 of 83,640),
95 block RAMs and 96 multipliers. Router1 finished seed 1 after 13,329 s
(3.7 hours). Seeds 2 to 4 stalled between 170,000 and 250,000 arcs left
after about 5,200 s and were stopped once seed 1 had finished, so only seed 1
is timed. This is the first routed image of the full pool:

```
Info: Max frequency for clock              '$glbnet$clk_rx0': 153.80 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_rx1': 158.63 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_rx2': 154.15 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_rx3': 150.97 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_ser': 241.43 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_out': 130.80 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_eth': 129.40 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_core': 76.91 MHz (FAIL at 80.00 MHz)
PASS crossings: 77 groups, 0 problems
bitstream: packed
```

Hold: 0 violations. The core clock misses 80 MHz by 4 %. Its worst path runs
from the merger's `load_valid` into the control port's core-domain register
enables, 13.00 ns of which 10.81 ns is routing: the control port's core-side
registers are placed far from the event unit. A register stage on the control
port's core-domain inputs would take that path apart. The placement picture is
`full-size-grade8-12cores.png`.

## Run 19: 12 cores with the control port's inputs registered, grade 8

`make full CORES=12 SEEDS="1 2 3 4"` on commit `8214504`, which registers
every core-domain status input of the control port where it enters the port.
Placement estimates for clk_core were 62.41, 55.73, 62.54 and 58.99 MHz on
seeds 1 to 4 (57.95 MHz on seed 1 of run 14). Router1 brought seed 1 from
312,371 arcs to about 25,000 in 6,300 s and then slowed. Seeds 2 to 4 stalled
again and were stopped after about 5,600 s:

```
seed 2:  368000 | 109924  257130 |  521  479 |  155580 |  58.91  5578.03
seed 3:  259000 |  92822  166177 |  572  428 |  253814 |  92.01  5635.42
seed 4:  319000 |  95152  223757 |  618  382 |  184343 | 148.77  5543.06
```

Seed 1 came down to 3,349 arcs after 10,490 s, then climbed back to
between 9,000 and 12,700 arcs at 60 to 165 s a thousand iterations, and was
still routing after 14,000 s, when this record was written:

```
Info:    1131000 |   453495     669451 |  504   477 |      3349|      23.80   10489.85|
Info:    1164000 |   471553     684386 |  525   475 |     12680|     123.44   14060.96|
```

So this commit has no routed 12-core image on grade 8, and its core clock
with the input register is not known.

## Run 20: 12 cores on grade 7

`make full SPEED=7 CORES=12 SEEDS=1` on commit `8214504`, the first grade-7
run of the full pool. It packs at 82 % of the logic cells (68,948), 95 block
RAMs and 96 multipliers. Router1 finished in 4,880 s. No hold violation, the
crossing report passes (77 groups) and the bitstream packs, but the core and
eth clocks miss:

```
Info: Max frequency for clock               '$glbnet$clk_rx0': 135.91 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_rx1': 134.08 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_rx2': 135.54 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_rx3': 140.02 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_ser': 243.25 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_out': 111.57 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_eth': 122.52 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_core': 69.68 MHz (FAIL at 80.00 MHz)
PASS crossings: 77 groups, 0 problems
bitstream: packed
```

The worst core path no longer touches the control port. It runs inside
decoder 0, from `module_done` through the drain sequencer (`header_sent`, a
pair's `fifo_issuing`, `module_finish`, `queue_pop`) into the synchronous
clear of `trailer_done`, nine LUTs and 14.35 ns, 11.66 ns of it routing:

```
Info:   clk-to-q  0.46  0.46 Source decoder[0].u_hit_decoder.module_done_TRELLIS_FF_Q.Q
Info:      setup  0.36 14.35 Source decoder[0].u_hit_decoder.trailer_done_TRELLIS_FF_Q.LSR
Info: 2.69 ns logic, 11.66 ns routing
```

The same chain is the worst path of the decoder alone on grade 8 (110.50 MHz,
`runs/decoder-ooc.md`). Cutting it, for example by registering the last-hit
condition of `module_finish` a cycle ahead, is the next step for the decoder.
The eth path runs through the transmit MAC's slot logic, 8.16 ns with 6.45 ns
of routing. The review expects no room for a slower core in this pool (row
A2), and this run was not used to judge the core's grade-7 cycle count.

## Run 21: 12 cores on the merged tree, grade 8

`make full CORES=12 SEEDS="1 2 3 4"` on commit `e9b80b3`, which adds to
`8214504` the trailer error of review row A3, the limits of 2 and the
reference event of rows A5 and A4, and the cycle cap of 512. The control-port
fixes that followed (commits up to `fd9c92f`) are not in it. Placement
finished on all four seeds, and router1 then left seeds 1, 2 and 4 at
176,000 to 201,000 arcs after about 6,000 s, so they were stopped:

```
seed 1:  367000 | 111700  255068 |  522  478 |  176120 |  58.41  5796.38
seed 2:  309000 |  85772  223130 |  577  423 |  181857 | 148.70  6028.75
seed 4:  313000 | 100878  212112 |  537  463 |  201045 |  79.16  5972.52
```

Seed 3 kept gaining to 11,431 arcs left after 11,018 s, then slowed to about
150 s a thousand iterations, as seed 1 of run 19 had, and was still routing
when this record was written:

```
Info:     937000 |   365191     565332 |  591   409 |     29512|      52.33    7360.92|
Info:    1091000 |   447636     636599 |  667   333 |     11431|     148.33   11018.35|
```
 Neither the committed seed nor a second seed of the merged tree
has routed.

This is the fifth attempt at routing the 12-core image on grade 8 (runs 8,
14, 18, 19 and 21, after router2 in runs 4 and 5). Only run 18 finished, on
one seed. At 82 % of the logic cells router1 converges on one seed in four at
best, and the core clock of the full pool on grade 8 stays open at 76.91 MHz
(run 18). The overuse of run 11 sat in the cores' grids and the middle of the
die, so the next step is area again, or a floorplan that keeps each core's
grid in its own region, rather than another seed.

## Run 22: the present RTL, and a floorplan, on commit 2df24b0

`make full CORES=12 SEEDS="1 2"` and `make full SPEED=7 CORES=12 SEEDS=1` on
commit `2df24b0`, the first place and route of the control-port fixes and
wiring, the queue budget and the early start. It packs at 84 % of the logic
cells (70,287 of 83,640), 95 block RAMs and 96 multipliers.

The placer's log showed where the wire went. After the static placer's first
legalisation, which puts only the multipliers and block RAMs on their bels,
the wirelength rose by about 230,000 (538,001 on seed 1, from about 308,000),
and the logic legalisation added another 210,000. The blocks of a core were
scattered, and the logic followed them. So the same netlist was also placed
with `flow/floorplan.py`, which gives each core a rectangle (four cores to each
band of rows that holds a multiplier row, with a stripe of columns left free
for the event unit in the lower two bands) in three forms:

- Every cell of a core kept in its rectangle by a region constraint. The
  static placer's global placement does not see regions, and its
  legalisation was still running after an hour, so it was stopped.
- Only the core's multipliers and block RAMs fixed, spread over the
  rectangle.
- Only the blocks fixed, on a contiguous run at the middle of the rectangle.
  This is the committed form (`FLOORPLAN=1`, commit `d844120`).

| Grade, seed | Floorplan | Placer wirelength | clk_core estimate | Router1, arcs left |
|---|---|---|---|---|
| 8, 1 | none | 616,186 | 58.58 MHz | 212,128 after 5,111 s, stopped |
| 8, 2 | none | 632,549 | 55.52 MHz | 11,338 after 17,102 s, still routing |
| 7, 1 | none | 608,895 | 51.27 MHz | 11,326 after 17,118 s, still routing |
| 8, 1 | regions | | | legalisation not finished after an hour, stopped |
| 8, 1 | blocks spread | 514,543 | 49.89 MHz | 108,528 after 3,383 s, stopped |
| 8, 1 | blocks at the middle | 503,981 | 57.52 MHz | 47,347 after 14,019 s, still routing |
| 8, 2 | blocks at the middle | 506,477 | 66.45 MHz | 138,069 after 8,712 s, stopped |
| 7, 1 | blocks at the middle | 514,377 | 45.42 MHz | 88,386 after 13,345 s, still routing |

Fixing the blocks cuts the placer's wirelength by about 18 %, but it did not
make router1 converge faster. The arcs left fell at about the same pace as
without it and stalled in the same way, and the best two jobs of this run
are the unplanned seed 2 of grade 8 and seed 1 of grade 7. The jobs marked as
still routing had not finished when this record was written, at 01:28 UTC,
and were then stopped, so none of them is timed.

## Run 23: the smaller core, the decoder and the eth paths, commit 563b5e8

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1`, `make full SPEED=7 CORES=12
SEEDS=1 FLOORPLAN=1` and seed 1 of grade 8 without the floorplan, on commit
`563b5e8` (the grid area cut, the decoder's drain sequencer cut and the
control port's eth path cuts). It packs at 82 % of the logic cells (69,025),
1,262 fewer than run 22.

| Grade, seed | Floorplan | Placer wirelength | clk_core estimate | Router1, arcs left |
|---|---|---|---|---|
| 8, 1 | none | 656,081 | 59.76 MHz | 173,361 after 5,216 s, stopped |
| 8, 1 | blocks at the middle | 549,329 | 46.04 MHz | 39,467 after 10,486 s, still routing |
| 8, 2 | blocks at the middle | 569,726 | 53.34 MHz | 149,899 after 5,175 s, stopped |
| 7, 1 | blocks at the middle | 554,263 | 41.17 MHz | 288,470 after 5,101 s, stopped |

Router2 (`--router router2 --threads 6`) was tried once more, on the
floorplanned placement of seed 1. The overused wires fell to 21,115 at
iteration 9 and then grew every iteration to 34,942 at iteration 22, as in
runs 4 and 5, so it was stopped.

### Where the logic goes

With the dispatch and merger changes (commit `7f39178`) the image packs at
83 % of the logic cells (69,943 of 83,640, `flow/flow.py pack`). Counting the
LUT4 and twice the CCU2C of the synthesized netlist by the unit in each cell's
name gives the split below. The names that abc gives follow the driving net,
so a few hundred LUTs can land in a neighboring unit.

| Unit | LUT sites | Share | FF |
|---|---|---|---|
| 12 cores with centroid units | 39,618 | 61.3 % | 32,160 |
| control port | 5,954 | 9.2 % | 6,645 |
| 4 decoders | 4,969 | 7.7 % | 3,197 |
| event table | 3,646 | 5.6 % | 1,342 |
| dispatch | 3,256 | 5.0 % | 1,368 |
| merger | 2,808 | 4.3 % | 968 |
| output path | 2,400 | 3.7 % | 1,635 |
| 4 receivers | 1,469 | 2.3 % | 1,379 |
| rest | 550 | 0.9 % | 437 |

## Run 24: where the congestion sits, and four clocks off the global network

`make full CORES=12 SEEDS="1 2 3 4"` and `make full SPEED=7 CORES=12` on
seeds 1 and 2, on commit `8375b8a` (the dispatch and merger path cuts of
`1d65782` in the image for the first time). It packs at 83 % of the logic
cells (69,943 of 83,640), 49,131 flip-flops, 95 block RAMs and 96
multipliers.

| Grade, seed | Placer wirelength | clk_core estimate | Router1, arcs left |
|---|---|---|---|
| 8, 1 | 637,671 | 53.33 MHz | 268,682 after 2,548 s |
| 8, 2 | 606,169 | 51.78 MHz | 194,192 after 2,685 s |
| 8, 3 | 640,475 | 55.69 MHz | 301,522 after 2,617 s |
| 8, 4 | 617,334 | 58.31 MHz | 297,640 after 2,684 s |
| 7, 1 | 641,072 | 49.58 MHz | 211,528 after 2,660 s |
| 7, 2 | 611,672 | 46.63 MHz | 273,394 after 123 s |

Router1 stalled on every job within the first hour, with batches of 40 to
300 s a thousand iterations. In run 20, which finished, nearly every batch
took 1 to 3 s.

Seed 1 of grade 8 was also placed once more and routed with router2 and
`--router2-heatmap`, only to see where the overuse sits. The overused wires
fell to 30,398 at iteration 8 and rose from there, and the job was stopped
at iteration 13. Summed by the unit that owns each net at iteration 8, the
grids of the cores hold 45 % of the overuse with 28 % of the logic cells:

| Unit | Logic cells | Share | Overused wires | Share |
|---|---|---|---|---|
| core grids | 19,383 | 27.7 % | 28,264 | 44.8 % |
| rest of the cores | 20,595 | 29.4 % | 20,366 | 32.3 % |
| dispatch | 3,256 | 4.7 % | 4,156 | 6.6 % |
| control port | 6,284 | 9.0 % | 3,004 | 4.8 % |
| decoders | 5,329 | 7.6 % | 2,304 | 3.7 % |
| merger | 2,904 | 4.2 % | 1,076 | 1.7 % |
| event table | 3,646 | 5.2 % | 663 | 1.1 % |
| output path, receivers, the rest | 8,546 | 12.2 % | 3,275 | 5.2 % |

In the grids it is the cells' own S and H nets (27 % and 23 % of the grids'
overuse), then the grow, next-S and spread nets. These feed the neighbor
network of every cell, so a grid is about 1.6 times as hard to route as the
average of the design. The control port, with 9 % of the cells, is easy.

The placer's log then showed the cause of the slow batches. Only 8 of the 12
global buffers were routed onto a global network:

```
Info:     routing clock net $glbnet$clk_eth90 using global 0
Info:     routing clock net $glbnet$ref_clk$TRELLIS_IO_IN using global 1
Info:     routing clock net $glbnet$clk_ser90 using global 2
Info:     routing clock net $glbnet$eth_rxc$TRELLIS_IO_IN using global 3
Info:     routing clock net $glbnet$clk_ser using global 4
Info:     routing clock net $glbnet$clk_rx3 using global 5
Info:     routing clock net $glbnet$clk_rx2 using global 6
Info:     routing clock net $glbnet$clk_rx1 using global 7
```

nextpnr gives networks 0 to 7, the only ones that reach block RAM clocks, in
the reverse order in which it made the buffers, and skips a buffer that
finds none left. clk_core (42,483 clock pins), clk_eth, clk_out and clk_rx0
were left to the router as fabric nets. The log of run 20 has the same eight
lines. The logs of the older runs were not kept, but every run with the
control port in the image (runs 13 to 23, with 2, 10 and 12 cores) had the
same twelve clocks, so its routed figures very likely come from these four
clocks on fabric routing as well. The I/O clocks now have their own DCCAs in the netlist, which
nextpnr serves last (commit `dca169a`, `doc/clocks.rst`, *Global clocks*),
and `flow/full_run.py` fails a seed unless every DCCA is on a network. On the
logs of runs 20 and 24 the check reports 8 of 12.

The same netlist has one more net that no earlier record named: the core
reset, 13,878 flip-flop resets on one fabric net. Router1 re-routes a net
whole when it rips it up, which fits batches of minutes. Commit `a8968d2`
gives each core, each decoder and the event unit a registered copy. All jobs
of this run were stopped.

## Runs 25 and 26: the clocks on globals, then the reset copies

Run 25 is `make full CORES=12` on seeds 1 to 4 and `SPEED=7` on seeds 1 and 2
on commit `dca169a`, which puts the I/O clocks on DCCAs of their own. Every
job now routes all 12 buffers onto a network, clk_core on 7:

```
Info:     routing clock net $glbnet$clk_core using global 7
Info:     routing clock net clk_ser using global 8
Info:     routing clock net eth_rx_clock using global 11
```

Router1 still stalled in the same way. Run 26 is `make full CORES=12` on
seeds 1 to 4 on commit `a8968d2`, which adds the copies of the core reset.
A batch is a thousand router1 iterations; the table counts those of the first
1,500 s of routing that took more than 20 s.

| Run, commit | Seed | Batches over 20 s | Time in them | Iterations | Arcs left |
|---|---|---|---|---|---|
| 24, `8375b8a` | 1 | 14 | 1,225 s | 102,000 | 268,573 |
| 24, `8375b8a` | 2 | 20 | 910 s | 250,000 | 193,278 |
| 24, `8375b8a` | 3 | 21 | 1,282 s | 63,000 | 301,955 |
| 24, `8375b8a` | 4 | 20 | 1,265 s | 65,000 | 297,180 |
| 25, `dca169a` | 1 | 17 | 1,208 s | 173,000 | 216,462 |
| 25, `dca169a` | 2 | 14 | 1,133 s | 152,000 | 237,005 |
| 26, `a8968d2` | 1 | 18 | 829 s | 304,000 | 171,111 |
| 26, `a8968d2` | 2 | 0 | 0 s | 486,000 | 118,323 |
| 26, `a8968d2` | 3 | 3 | 91 s | 467,000 | 121,521 |
| 26, `a8968d2` | 4 | 2 | 57 s | 430,000 | 117,913 |
| 20, `8214504`, grade 7 | 1 | 1 | 24 s | 637,000 | 53,630 |

The global buffers alone did not remove the slow batches. The reset copies
did on three seeds of four, and those routed about 2.5 times as many arcs in
the same time. Run 20, the one full pool that routed quickly, had a single
slow batch. Seeds 3 and 4 and grade 7 seed 2 of run 25 were stopped when run
26 started, and the others after about 2,300 s, with 216,377 and 222,256
arcs left on seeds 1 and 2 of grade 8 and 150,536 on seed 1 of grade 7.

## Run 27: the merged tree on grades 8 and 7, and router2 once more

`make full CORES=12` on seeds 1 to 4 and `SPEED=7` on seeds 1 and 2 on commit
`53c9bfa`, which adds the control port's block RAM output registers to
`a8968d2`. It packs at 83 % of the logic cells (70,188), 49,059 flip-flops,
95 block RAMs, 96 multipliers and 12 DCCAs, all 12 on a network. The jobs of
run 26 ran on beside them. Every job was stopped at 06:29 UTC, none had
finished, so none is timed:

| Run, commit | Grade, seed | Placer wirelength | clk_core estimate | Arcs left | Routing time |
|---|---|---|---|---|---|
| 26, `a8968d2` | 8, 1 | 653,092 | 52.83 MHz | 57,026 | 7,731 s |
| 26, `a8968d2` | 8, 2 | 644,875 | 57.93 MHz | 55,473 | 7,860 s |
| 26, `a8968d2` | 8, 3 | 708,849 | 53.89 MHz | 37,561 | 7,545 s |
| 26, `a8968d2` | 8, 4 | 621,791 | 45.52 MHz | 55,268 | 7,844 s |
| 27, `53c9bfa` | 8, 1 | 618,600 | 55.35 MHz | 46,054 | 6,734 s |
| 27, `53c9bfa` | 8, 2 | 610,584 | 47.94 MHz | 35,431 | 6,643 s |
| 27, `53c9bfa` | 8, 3 | 605,853 | 46.99 MHz | 45,721 | 6,034 s |
| 27, `53c9bfa` | 8, 4 | 680,700 | 54.19 MHz | 54,843 | 6,033 s |
| 27, `53c9bfa` | 7, 1 | 697,019 | 43.60 MHz | 66,397 | 5,927 s |
| 27, `53c9bfa` | 7, 2 | 622,250 | 41.30 MHz | 37,188 | 5,885 s |

After 1,500 s of routing, seeds 1 and 2 of this run had 93,842 and about
85,000 arcs left, against 193,000 to 302,000 in run 24. But from about
60,000 arcs left every job slowed to a few hundred arcs in ten minutes, as
the jobs of runs 19 and 21 did near 11,000. So the reset copies and the
global buffers fixed the start of routing and not its end, which the grids'
congestion of run 24 explains.

Router2 (`make full CORES=12 SEEDS=1 ROUTER=router2` on commit `ec3c9e2`,
the same RTL) behaved as in runs 4, 5 and 23, so the fabric clocks were not
what made it diverge:

```
Info:     iter=8 wires=1500779 overused=35973 overuse=36851 archfail=NA
Info:     iter=10 wires=1527379 overused=37416 overuse=38244 archfail=NA
```

It was stopped at iteration 10.

## Run 28: where the routing is lost, on the netlist of run 27

Run 28 looks at the placement of the run-27 netlist (commit `53c9bfa`, the
same RTL as `628aad0`) and at one core in a box as dense as the full image.
Nothing in it is a routed full image.

### Placement of the full image

Seed 1 of grade 8 was placed again with the static placer, and once more with
`FLOORPLAN=1`, and the placement was dumped before routing. `flow/core_spread.py`
(commit `cbf920c`) gives each core's parts by mean position and standard
deviation in tiles:

| Placement | Grid spread | Rest of a core, spread | Multipliers of a core, spread in x | Grid to rest of its core |
|---|---|---|---|---|
| static | 6 to 8 x 3 to 4 | 9 to 26 x 5 to 16 | 5 to 40 | 12 to 45 |
| static, `FLOORPLAN=1` | 6 to 7 x 3 to 4 | 7 to 20 x 5 to 16 | 5 | 12 to 25 |

Without the floorplan the multipliers of one core lie across much of the die
and the rest of the core follows them, so the cores' logic overlaps in the
middle; with it the cores are compact but the grids are pushed to the die's
edges, up to 25 tiles from their engines. Each grid is a tight block. In the
placement without the floorplan, of the 2,552 tiles that hold mostly grid logic, 2,127 have all 8 LUTs in use
(mean 7.4 of 8), against a mean of 6.6 in the 7,379 tiles with little grid
logic.

The heap placer was tried on the same netlist. With its default it spent more
than 50 minutes in its first iteration and was stopped; with
`--placer-heap-cell-placement-timeout 100000` it stopped at once:

```
ERROR: Unable to find legal placement for cell 'decoder[0].u_hit_decoder.held_next_LUT4_Z_9' of type 'TRELLIS_COMB' after 14677 attempts, check constraints and utilisation.
```

The packed image has 3,870 logic cells that nextpnr adds to carry chains (a
constant carry-in or a carry-out into the fabric), 5.5 % of the 70,188, 180
of them per core. Mapping the adders and compares of up to 8 or 12 bits to
LUTs instead (a `techmap` of `$alu` before `map_gates`) made the core 63 or
76 logic cells smaller out of context, but it reached 107.31 and 106.15 MHz
(8 bits) and 108.78 and 104.69 MHz (12 bits) on seeds 1 and 2 against 108.21
and 110.53 MHz, so it was not kept.

### One core in a box as dense as the image

`core_unit` out of context, every cell kept in a box by a region constraint,
placed with the heap placer and routed with router1 at 107 MHz on grade 8.
The box spans y 2 to 22 (19 logic rows, a multiplier row and a block RAM row)
and x 2 to 26 (25 columns, 85 % of the LUTs) or x 2 to 29 (28 columns,
76 %). A job stopped at the time-out has not finished routing.

| Core | 25 columns, seeds 1, 2 | 28 columns, seeds 1 to 4 |
|---|---|---|
| present (`628aad0`) | no legal placement on either seed | 55 s; 3,180 arcs left at 762 s, time-out; 445 s; 434 s |
| present, 8 copies of each grid phase flop | | 5,904 arcs left at 734 s; 2,590 left at 815 s; 830 s; placement not done in 900 s |
| present, select and occupancy chains in 2 or 4 pieces | 4 pieces: no legal placement | |
| before the read marks (`54524d6`) | 456 s, 498 s | 257 s, 443 s |
| before the next-H LUTs (`9fabad4`) | 487 s, 725 s | |
| before the grid area cut (`2df24b0`) | 1,725 arcs left at 1,399 s, stopped; 172 s | 59 s, 82 s |

So a single core in a box reproduces the slow tail of the full image. With
`--debug-router` on the stalled seed, 5,412 of the 7,000 arcs that router1
routed between iterations 45,000 and 52,000 (4,844 to 4,207 arcs left) were
grid nets, led by the phase copies (`block_copy`, `pick`, `left_first`,
`take_all`, 42 to 86 sinks each), and 10,816 of the 12,206 sinks routed from
iteration 45,000 on were LUT inputs. The router keeps ripping up the wires
into the LUT inputs of the grid tiles. Eight phase copies, which halve those
nets, routed fewer seeds, not more, and were not kept. The read-mark form of
the grid (`73cb035`) is the first that cannot be placed in the 25-column box,
but in the 28-column box it routed three seeds of four, so the box does not
single it out as the cause of the stalls.

Router2 on the stalled seed and on seed 4 of the 28-column box: with its
default weights the overused wires fell to 2,092 and 1,648 by iteration 10 to
16 and then rose to 3,866 and 3,329 by iteration 52 and 56; with
`--router2-alt-weights` they fell to 1,635 and 853 and then stayed between
about 850 and 1,900 for 191 and 286 iterations. None finished in 1,200 s.

The chain geometry was measured too: the main chain covers two cells a carry
cell and the select, gain and occupancy chains four, so the chains have
different lengths and a cell's S and H nets run between them. Splitting the
select and occupancy chains into 2 or 4 pieces cut the placer's wirelength of
the S and H nets by about 8 % on seeds 1 and 2 out of context, with no change
in the total, and the 4-piece form could not be placed in the 25-column box.
It was not kept.

## Run 29: 10 cores of the present RTL routed, with every clock on a global

`make full CORES=10 SEEDS="1 2"` and `make full SPEED=7 CORES=10 SEEDS=1` on
commit `628aad0`, the RTL of run 27 with a pool of 10 cores. It packs at 74 %
of the logic cells (62,353 of 83,640), 43,556 flip-flops, 87 block RAMs, 80
multipliers and 12 DCCAs, all 12 on a global network. Router1 finished every
job: 4,294 s and 2,600 s on seeds 1 and 2 of grade 8 and 2,935 s on grade 7.
This is the first routed image with a clock tree for every clock.

| Clock | Target | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 |
|---|---|---|---|---|
| clk_core | 80 MHz | 82.14 | 87.09 | 72.35, fails |
| clk_out | 100 MHz | 135.70 | 131.77 | 117.29 |
| clk_ser | 200 MHz | 252.72 | 262.47 | 213.49 |
| clk_eth | 125 MHz | 163.40 | 153.33 | 153.14 |
| eth_rx_clock | 125 MHz | 291.97 | 328.84 | 237.70 |
| clk_rx0 to clk_rx3 | 100 MHz | 144.99 to 170.42 | 159.64 to 175.38 | 138.29 to 150.53 |
| hold violations | | 0 | 0 | 0 |

Every job packed its bitstream. The crossing report of `make full` failed
the four eth receive groups, because the eth receive clock's net has been
`eth_rx_clock` since its DCCA (commit `dca169a`) and the constraints file
names only the port. Commit `ef6e694` gives a clock buffer's output the
period of its input, and the report then passes all 81 groups on the three
jobs. The placement picture of grade 8 seed 1 is
`full-size-grade8-10cores.png`.

The worst core path is the same on all three jobs: inside one core's engine,
from `state` through `last_cycle` and `begin_module` into the synchronous
reset of `cycle_count`, 7 LUTs with 10.41 ns (grade 8, seed 1) and 11.76 ns
(grade 7) of routing out of 12.17 and 13.82 ns. It crosses the core from
(111, 21) to (88, 47) and (118, 23) on seed 2. `flow/core_spread.py` on
seed 1 puts the grids 15 to 42 tiles from the rest of their cores, so the
grade-7 miss comes from a core spread over the die, not from its logic depth.

These figures are for 10 cores, which is not the product's pool. At the 5.04
core cycles a hit of the full-rate run (`runs/full-rate.md`), 10 cores at
80 MHz would take about 159 M hits/s, under the rated 160; that is worked
out, not measured.

Router2 with `--router2-alt-weights` (`make full CORES=12 SEEDS="1 2"
ROUTER=router2alt`, commit `b349e0a`, the RTL of run 27) did not diverge as
the default weights do, but its overused wires fell slowly: from 51,696 and
55,148 at iteration 3 or 4 to 29,630 and 26,737 at iterations 38 and 48, about
1.3 minutes an iteration, with the wire use flat at 1.44 to 1.46 million. The
grade-7 job (39,721 at iteration 17) and seed 1 were stopped to free their
threads; seed 2 had 25,319 overused wires at iteration 109, about 3.4 hours
into routing, when this record was written.

## Run 30: the floorplan with each grid's chain fixed

Commit `c6ef810` makes `FLOORPLAN=1` also fix each grid's main carry chain
(with the carry cells nextpnr adds at its ends and the flip-flop packed beside
it) on a row of its core's rectangle, half way between the multiplier and
block RAM rows. On the run-27 netlist, seed 1, the placement then puts each
grid 1 to 9 tiles from the rest of its core (12 to 45 without the floorplan,
12 to 25 with the blocks alone fixed), and the placer's wirelength is 580,117
against 618,600 (run 27, seed 1).

`make full SPEED=7 CORES=10 SEEDS=1 FLOORPLAN=1` and the same on grade 8, on
commit `c6ef810` (the RTL of `628aad0`). Router1 finished in 1,508 s and
1,387 s, against 2,935 s and 4,294 s without the floorplan (run 29). Both
pack their bitstream, have no hold violation and pass all 81 crossing groups,
and the grids sit 2 to 9 tiles from their cores. The core clock gains and
two other clocks lose:

| Clock | Target | Grade 8, run 29 | Grade 8, floorplan | Grade 7, run 29 | Grade 7, floorplan |
|---|---|---|---|---|---|
| clk_core | 80 MHz | 82.14 | 88.97 | 72.35, fails | 80.31 |
| clk_out | 100 MHz | 135.70 | 103.63 | 117.29 | 92.64, fails |
| clk_eth | 125 MHz | 163.40 | 124.88, fails | 153.14 | 117.98, fails |
| clk_ser | 200 MHz | 252.72 | 297.09 | 213.49 | 233.26 |
| clk_rx0 to clk_rx3 | 100 MHz | 144.99 to 170.42 | 151.86 to 163.13 | 138.29 to 150.53 | 137.34 to 144.99 |

The worst core path is the same engine path as in run 29, now with 9.48 and
10.39 ns of routing. The clk_out path starts at a core's output RAM, whose read
port has no output register (5.05 ns clock to output), and runs 4.10 ns from
(102, 22) to the output sequencer at (50, 47). The clk_eth path runs in the
transmit MAC between (14, 4) and (38, 24) with two hops of about 2.5 ns. The Ethernet pins are on the top
edge at x 49 to 60, inside the rectangle of core 1, and the control port's
logic cells spread over the die (mean (65, 51), standard deviation 22 by 33
tiles on grade 7), between and around the core rectangles. A floorplan that
keeps the control port a region near its pins, and an output register on the
core RAMs' read port, are the next steps; neither is done.

### The 12-core image with the chains fixed: routed on grade 8

`make full CORES=12 SEEDS="1 2 3" FLOORPLAN=1` on commit `c6ef810` (the RTL
of `628aad0`). It packs at 83 % of the logic cells (70,188). Router1 finished
seeds 1 and 3 in 6,387 s and 7,306 s; seed 2 still had 6,798 arcs left after
7,767 s when this record was written. These are the first routed 12-core
images of the present RTL and the first with every clock on a global network
(12 of 12 on both). No hold violation on either.

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| clk_core | 80 MHz | 60.38, fails | 60.56, fails |
| clk_out | 100 MHz | 106.85 | 107.50 |
| clk_ser | 200 MHz | 229.57 | 183.86, fails |
| clk_eth | 125 MHz | 127.45 | 127.84 |
| eth_rx_clock | 125 MHz | 295.07 | 272.26 |
| clk_rx0 to clk_rx3 | 100 MHz | 146.26 to 176.90 | 151.95 to 189.86 |

On seed 1 the crossing report (with commit `ef6e694`) passes all 81 groups
and the bitstream packs; they were run by hand, because `make full` waits
for seed 2. Seed 3's crossings and bitstream were not run.

The core paths are long in routing, not in logic. Seed 1: from one of the
four first-leftover flip-flops of core 9's grid (`g_copy[0].u_left`), placed
at (94, 5) although core 9's rectangle is x 29 to 53, y 47 to 70, into the
grid's next-S logic, 16.56 ns with 10.66 ns of routing. The floorplan fixes
only the flip-flop packed beside the chain; the other three copies of that
flip-flop, which take the same chain output, are free and one was placed
across the die. Seed 3: inside core 8, from `state` through `module_end` and
`begin_module` into a reset, 16.51 ns with 14.21 ns of routing between
(4, 76), (42, 30), (21, 65) and (57, 33), so core 8's engine spills far out
of its rectangle (x 2 to 28, y 47 to 70). Fixing the three other phase
flip-flops beside their chain and keeping each core's logic near its
rectangle are the next steps for the core clock.

## Run 31: placement trials, and the phase flop copies fixed

Run 30's worst core paths came from a phase flip-flop copy of a grid placed
across the die and from core logic spilling out of its rectangle, and its
clk_eth path from a control port spread over the die. Before the next full
run we placed run 30's netlist (seed 1, grade 8) with `--no-route` and a
trial copy of `flow/floorplan.py`:

| Trial | Result |
|---|---|
| the four copies of each grid's pick, prepare, Blocked and first-leftover flops fixed in the tile row above the chain, in one tile | refinement stops on `Assertion failure: slot == nullptr (arch.h:585)`; the tile held two LSR nets |
| the same with columns 54-72 free in the top band too | the same assertion |
| a region for the control port (x 50-76, y 0-40) | still legalising after 29 minutes, stopped |
| a region for each core's logic, its rectangle with 3 tiles of margin | still legalising after 29 minutes, stopped |
| regions for the copies only | still legalising after 14 minutes, stopped |
| columns 54-72 free in the top band, nothing else | placed in 11.5 minutes, wirelength 583,844 (580,117 in run 30) |

With the top band's channel alone the placer's estimate of clk_eth rose from
98.47 to 107.68 MHz and of clk_out from 88.39 to 90.20 MHz, while clk_core
stayed at 44.89 MHz. The channel narrowed the control port's spread across
the die (mean x 60, standard deviation 10 columns, against 55 and 15 in run
30), but it still spreads over the whole height (32 rows).

`make full CORES=12 SEEDS="1 2 3" FLOORPLAN=1` and `SPEED=7 SEEDS="1 2"` then
ran on commit `593f8ec`, which adds the core read register (`doc/output.rst`,
*Read pipeline*) and fixes the copies in free flip-flop slots of the chain's
own carry tiles, with every fixed cell bound and its tile checked by the
script. The placer's clk_core estimates rose to 54.97, 58.50 and 49.90 MHz on
grade 8 (44.90 for run 30, seed 1), but every job stopped after about 10
minutes of routing on one arc:

```
Warning: Failed to find a route for arc 2 of net pool[6].u_core_unit.u_engine.u_grid.chain_none.
ERROR: Routing design failed.
```

The arc is the same in all five jobs, so it comes from the fixed placement
and not from congestion. We took the copies out again (commit `77ab2f8`,
run 32) and, side by side, fixed them alone in ordinary tiles of the row
above the chain, with every tile legal by the script's check (commit
`3c3f483`, seeds 1 and 2 of grade 8). Both of those jobs stopped in
refinement on the same assertion as the first trial, so the copies stay with
the placer and `3c3f483` was reverted.

## Run 32: the channel and the core read register, 12 cores on both grades

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7 SEEDS=1` on commit
`77ab2f8`: the RTL of `593f8ec` (with the core read register) and the
floorplan of `doc/floorplan.rst`, which leaves columns 54 to 72 free in every
band and fixes each core's blocks and grid chain but not the phase flop
copies. All three jobs routed (router1 7,261 s and 6,771 s on grade 8,
7,373 s on grade 7), with 12 of 12 buffers on a global network and no hold
violation. This is the first 12-core image of the present RTL routed on
grade 7. Seed 1 of each grade passes all 81 crossing groups and packs its
bitstream. The image packs at 83 % of the logic cells (70,153).

| Clock | Target | Grade 8, run 30, seed 1 | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 |
|---|---|---|---|---|---|
| clk_core | 80 MHz | 60.38, fails | 62.96, fails | 64.50, fails | 60.65, fails |
| clk_out | 100 MHz | 106.85 | 126.95 | 124.30 | 108.11 |
| clk_eth | 125 MHz | 127.45 | 141.30 | 162.84 | 113.35, fails |
| clk_ser | 200 MHz | 229.57 | 208.86 | 192.12, fails | 202.06 |
| clk_rx0 to clk_rx3 | 100 MHz | 146.26 to 176.90 | 156.40 to 187.62 | 130.45 to 162.55 | 119.05 to 158.18 |
| eth_rx_clock | 125 MHz | 295.07 | 256.28 | 259.61 | 207.21 |

The read register gives clk_out 17 to 20 MHz on grade 8, and the channel lets
clk_eth meet on grade 8. The core clock gains only 2 to 4 MHz. On all three
jobs its worst path starts at a first-leftover copy (`g_copy[k].u_left`)
placed far from its grid: core 4's at (68, 90), core 8's at (77, 9) and
core 9's at (16, 6), with 9.8 to 10.9 ns of routing on a 15.9 to 16.5 ns
path. The placement of seed 1 shows why:

| Copies on grade 8, seed 1 | u_left | u_prepare | u_pick | u_block |
|---|---|---|---|---|
| more than 15 tiles from their chain | 29 of 48 | 12 of 48 | 4 of 48 | 0 of 48 |

Every flip-flop of an ECP5 logic tile shares one LSR net, and each u_left copy
has a reset of its own (`left_clear[c]`, the inverted pick copy), so it can
only go into a tile with no other flip-flop. In a die filled to 83 % the
placer's legaliser finds such a tile only far away. The grade-7 job shows 27
of 48. Fixing the copies failed in two ways (run 31), so the next step is in
the RTL: a reset that the u_left copies share with other grid flops, or a
data-input gate with the common reset, which the core alone measured one LUT
slower (`runs/core-ooc.md`, *Area reduction*, run 11) but which would keep the
copies beside their grid. It was not tried here.

Seed 2's clk_ser and grade 7's clk_eth were not looked into. Seed 2 of grade
8 had no crossing report or bitstream (`make full` runs them on the committed
seed only).


## Run 33: the first-leftover copies on the core reset

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7 SEEDS=1` on commit
`3ee13ee`, which differs from run 32 only in the grid: the first-leftover
copies take the core reset and a LUT gates their data input with the pick
copy (`runs/core-ooc.md`, *First-leftover copies on the core reset*). All
three jobs routed (router1 5,757 s and 6,603 s on grade 8, 6,822 s on grade
7), with 12 of 12 buffers on a global network and no hold violation. Seed 1
of each grade passes all 81 crossing groups and packs its bitstream. The image
packs at 83 % of the logic cells (70,229).

| Clock | Target | Grade 8, run 32, seed 2 | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 |
|---|---|---|---|---|---|
| clk_core | 80 MHz | 64.50, fails | 73.32, fails | 66.28, fails | 60.33, fails |
| clk_out | 100 MHz | 124.30 | 135.85 | 134.16 | 102.65 |
| clk_eth | 125 MHz | 162.84 | 143.55 | 144.86 | 116.23, fails |
| clk_ser | 200 MHz | 192.12, fails | 237.98 | 246.61 | 126.89, fails |
| clk_rx0 to clk_rx3 | 100 MHz | 130.45 to 162.55 | 146.78 to 178.99 | 145.69 to 188.86 | 132.57 to 152.46 |
| eth_rx_clock | 125 MHz | 259.61 | 286.20 | 286.29 | 240.04 |

The copies now stay with their grids. Measured from the mean of the cells
each copy drives, on grade 8 seed 1:

| Copies more than 15 tiles from their loads | u_left | u_pick | u_prepare | u_block |
|---|---|---|---|---|
| run 32 | 30 of 48 | 7 of 48 | 5 of 48 | 2 of 48 |
| run 33 | 6 of 48 | 7 of 48 | 4 of 48 | 6 of 48 |

The core clock gains 10 MHz on seed 1 and 2 MHz on seed 2, and grade 7 none.
In all three jobs the worst core path is now a loop out of a core engine and
back. It runs from the phase register through `last_cycle` to `module_end`,
out to the start test `begin_module`, whose LUT sits beside the core's slot
and done-queue flops, and back into the engine's resets. The placer pulls
those flops toward the dispatch bus, 40 or more rows from the engine:

```
  clk-to-q  0.40   0.40 Source pool[10].u_core_unit.u_engine.state_TRELLIS_FF_Q_1.Q
   routing  2.84   7.95 Net pool[10].u_core_unit.module_end (90,74) -> (78,29)
   routing  2.84  10.96 Net pool[10].u_core_unit.u_engine.begin_module (78,29) -> (94,71)
     setup  0.29  13.64 Source pool[10].u_core_unit.u_engine.touched_TRELLIS_FF_Q_6.LSR
2.30 ns logic, 11.34 ns routing
```

Seed 2 and grade 7 show the same loop in core 11 (15.09 and 16.58 ns). The
fix is a registered `module_ready` in the core (commit `3505e98`,
`runs/core-ooc.md`, *Registered module ready*).

Run 33's placement picture was replaced by that of run 40, whose floorplan is
the same.

Grade 7 misses two clocks that run 32 met or nearly met, for causes that
commit `e948e9f` removes. clk_ser runs from one link's reset flop to the
other link's lanes across the die (7.09 ns of routing on a 7.88 ns path),
because yosys merged the two links' `link_reset` flops and the
synchronizers behind them. clk_eth is again the transmitter's part counter
(8.60 ns, 6.90 ns of routing).

The same reading of seed 1's netlist counts 575 flip-flops on reset nets
with at most four flip-flops, 84 of them more than 15 tiles from their loads,
most of them the engine's load decode flops (`load_row_pair`,
`load_column_hot`) and `r2_mode`. The decode is changed in commit `37be785`.

## Run 34: the link reset flops and synchronizers kept apart

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7 SEEDS=1` on commit
`e948e9f`: run 33's RTL with each link's `link_reset` flop and every
`sync_bit` kept apart in synthesis, and the transmitter's part counter
reloaded from a register (`runs/control-ooc.md`, *Part counter reload*). It
ran beside run 33 and was started before run 33's results were in. All three
jobs routed (router1 6,308 s and 6,489 s on grade 8, 5,957 s on grade 7),
with 12 of 12 buffers on a global network and no hold violation. The
crossing report now finds 86 groups, because the synchronizers that yosys
had merged are separate, and seed 1 of each grade passes all of them and
packs its bitstream. The image packs at 83 % of the logic cells (70,126).

| Clock | Target | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 |
|---|---|---|---|---|
| clk_core | 80 MHz | 65.61, fails | 62.54, fails | 57.22, fails |
| clk_out | 100 MHz | 123.44 | 136.11 | 108.98 |
| clk_eth | 125 MHz | 143.86 | 170.59 | 116.04, fails |
| clk_ser | 200 MHz | 284.82 | 269.32 | 217.96 |
| clk_rx0 to clk_rx3 | 100 MHz | 152.04 to 169.84 | 145.35 to 165.78 | 135.41 to 155.28 |
| eth_rx_clock | 125 MHz | 289.18 | 318.57 | 252.46 |

clk_ser now meets on every job, with 70 to 85 MHz to spare on grade 8. The
core clock has the engine's start-test loop of run 33 as its worst path on
grade 8 seed 1 and grade 7 (15.24 and 17.48 ns, 13.30 and 15.20 ns of
routing), and on seed 2 a path in decoder 0, from its LIFO through the
output stage's data into `slot0`, which crosses the die twice (15.99 ns,
13.61 ns of routing). The first-leftover copies stay with their grids (8 of
48 more than 15 tiles from their loads).

On grade 7 clk_eth misses again, now at the new reload register `left_load`,
five LUTs from the frame state with a detour across the port (8.62 ns, 6.91
ns of routing). Commit `d94ce9d` decodes that register from the present
state a cycle late (`runs/control-ooc.md`).

## Run 35: the load decode as compares

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7 SEEDS=1` on commit
`37be785`: run 34's RTL with the core's load decode written as one compare
per bit, so its 19 flops have no reset net of their own (`runs/core-ooc.md`,
*First-leftover copies on the core reset*). Like run 34 it was started before
run 33's results were in. All three jobs routed (router1 5,330 s and 6,435 s
on grade 8, 6,075 s on grade 7), with 12 of 12 buffers on a global network
and no hold violation. Seed 1 of each grade passes all 86 crossing groups
and packs its bitstream. The image packs at 84 % of the logic cells
(70,329).

| Clock | Target | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 |
|---|---|---|---|---|
| clk_core | 80 MHz | 63.13, fails | 72.09, fails | 57.76, fails |
| clk_out | 100 MHz | 121.85 | 124.86 | 110.06 |
| clk_eth | 125 MHz | 135.08 | 160.26 | 121.39, fails |
| clk_ser | 200 MHz | 254.52 | 259.74 | 236.02 |
| clk_rx0 to clk_rx3 | 100 MHz | 146.97 to 172.41 | 140.37 to 167.81 | 121.79 to 145.73 |
| eth_rx_clock | 125 MHz | 293.86 | 305.16 | 282.17 |

Every worst core path of the three jobs is the start-test loop of run 33, in
core 11, whose slot flops the placer put near (70, 40), 25 to 30 rows and 50
columns from its engine (13.87 to 17.31 ns, 11.57 to 15.04 ns of routing).
Across runs 33 to 35 the core clock moves between 57 and 73 MHz with where
those flops land, so the load decode's effect cannot be read from these
figures. Grade 7's clk_eth is the transmitter's reload register of run 34
(8.24 ns, 6.74 ns of routing).

## Run 36: the registered module ready

`make full CORES=12 SEEDS=1 FLOORPLAN=1` on commit `3505e98`: run 35's RTL
with the engine's `module_ready` taken from a flop set from the next slot and
queue state (`runs/core-ooc.md`, *Registered module ready*). Grade 8, seed 1
only. It routed (router1 5,612 s) with 12 of 12 buffers on a global network
and no hold violation, passes all 86 crossing groups and packs its
bitstream, at 84 % of the logic cells (70,403).

| Clock | Target | Grade 8, seed 1 |
|---|---|---|
| clk_core | 80 MHz | 77.64, fails |
| clk_out | 100 MHz | 111.32 |
| clk_eth | 125 MHz | 131.77 |
| clk_ser | 200 MHz | 292.14 |
| clk_rx0 to clk_rx3 | 100 MHz | 147.62 to 166.06 |
| eth_rx_clock | 125 MHz | 310.08 |

The core clock reaches 77.64 MHz, the best 12-core figure so far, 0.38 ns
short of its period. The worst path is still core 11's start-test loop, with
less routing than in runs 33 to 35 (12.88 ns, 10.94 ns of routing):

```
  clk-to-q  0.40   0.40 Source pool[11].u_core_unit.u_engine.state_TRELLIS_FF_Q_2.Q
   routing  1.89   6.71 Net pool[11].u_core_unit.module_end (101,73) -> (98,41)
   routing  2.75   9.64 Net pool[11].u_core_unit.u_engine.begin_module (98,41) -> (120,69)
   routing  2.77  12.59 Net pool[11].u_core_unit.u_engine.begin_module_LUT4_D_Z[1] (120,69) -> (79,54)
     setup  0.29  12.88 Source pool[11].u_core_unit.u_engine.cap_due_TRELLIS_FF_Q.LSR
1.94 ns logic, 10.94 ns routing
```

The new flop is placed beside the slot flops that form its data input, so the
start test's LUT still sits out there, 30 rows from the engine, and the
engine's own `cap_due` flop sits 40 columns away. Next steps, not tried: a
copy of the flop per use inside the engine, or the start test taken out of
the reset inputs it drives. One seed is no evidence of a gain over the seed
spread of runs 33 to 35 (62.54 to 73.32 MHz).

## Run 37: the late reload decode on grade 7

`make full CORES=12 SPEED=7 SEEDS=1 FLOORPLAN=1` and `SEEDS=2` on grade 8,
on commit `9d3cd54`: run 36's RTL with the transmitter's reload length
decoded a cycle late (`runs/control-ooc.md`, *Part counter reload*). Both
jobs routed (router1 5,978 s on grade 7, 9,415 s on grade 8) with 12 of 12
buffers on a global network and no hold violation. Grade 7 seed 1 passes all
86 crossing groups and packs its bitstream, and grade 8 seed 2 packs too.

| Clock | Target | Grade 7, seed 1 | Grade 8, seed 2 |
|---|---|---|---|
| clk_core | 80 MHz | 58.09, fails | 65.26, fails |
| clk_out | 100 MHz | 102.52 | 127.49 |
| clk_eth | 125 MHz | 127.71 | 144.49 |
| clk_ser | 200 MHz | 209.56 | 232.45 |
| clk_rx0 to clk_rx3 | 100 MHz | 120.67 to 146.37 | 152.79 to 173.91 |
| eth_rx_clock | 125 MHz | 228.83 | 276.93 |

For the first time on grade 7 every clock of the 12-core image but the core
clock meets. The core clock's worst path on both jobs runs from core 8's
phase register into its `cycle_count` reset (17.21 and 15.32 ns, 14.73 and
13.20 ns of routing), which was not looked into further.

## Run 38: the registered hit count and slot

`make full CORES=12 SEEDS="1 2 3" FLOORPLAN=1` and `SPEED=7 SEEDS="1 2"` on
commit `5356502`, which gives the engine the next module's hit count and slot
from flops of their own (`runs/core-ooc.md`, *Registered hit count and slot*).
All five jobs routed (router1 3,613 to 4,928 s) with 12 of 12 buffers on a
global network and no hold violation, at 84 % of the logic cells (70,329).
Seed 1 of each grade passes all 86 crossing groups and packs its bitstream.

| Clock | Target | Grade 8, seeds 1, 2, 3 | Grade 7, seeds 1, 2 |
|---|---|---|---|
| clk_core | 80 MHz | 74.68, 68.82, 66.19, all fail | 65.35, 54.43, both fail |
| clk_out | 100 MHz | 129.95, 122.43, 121.36 | 113.47, 115.13 |
| clk_eth | 125 MHz | 164.39, 135.78, 133.14 | 146.46, 125.52 |
| clk_ser | 200 MHz | 290.95, 282.73, 287.77 | 191.98 fails, 250.88 |
| clk_rx0 to clk_rx3 | 100 MHz | 141.66 to 172.09 | 115.17 to 144.55 |

Grade 7 seed 1 gives the best grade-7 core figure so far (58.09 MHz before),
but every worst core path is still the start loop. Only its placement has
changed. The start test's LUT now sits beside the unit's `module_ready` and
`module_start` flops, 30 to 50 tiles from the engine, and the cycle count that
it resets sits near the done queue's T entries:

```
  clk-to-q  0.40   0.40 Source pool[11].u_core_unit.u_engine.state_TRELLIS_FF_Q_2.Q
   routing  3.19   7.66 Net pool[11].u_core_unit.module_end (108,73) -> (73,44)
   routing  3.09  10.93 Net pool[11].u_core_unit.u_engine.begin_module (73,44) -> (120,63)
   routing  3.13  14.24 Net pool[11].u_core_unit.u_engine.begin_module_LUT4_D_Z[1] (120,63) -> (86,31)
     setup  0.29  14.53 Source pool[11].u_core_unit.u_engine.cycle_count_TRELLIS_FF_Q_9.LSR
1.94 ns logic, 12.59 ns routing
```

That is seed 2. A count of core 11's cells by name shows its engine at about
(110, 75), below its rectangle, and its slot, descriptor and done-queue flops
at about (65, 35), beside the event unit. So every net that joins the two
must start at a flop, which commit `637d7ac` does (run 40). On grade 7 seed 1
clk_ser misses by 0.2 ns, from the shared ser reset at (54,21) to link 0's own
reset flop at (23,73), 4.75 ns of routing. Commit `2feec28` gives each link
two reset flops (run 41).

## Run 39: the item count flags

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7 SEEDS=1` on commit
`68ee786`, which keeps the item count's zero and one tests as flops
(`runs/core-ooc.md`, *Registered hit count and slot*). All three jobs routed
(router1 4,040 to 4,836 s) with 12 of 12 buffers on a global network and no
hold violation, at 84 % of the logic cells (70,425). Seed 1 of each grade
passes all 86 crossing groups and packs its bitstream.

| Clock | Target | Grade 8, seeds 1, 2 | Grade 7, seed 1 |
|---|---|---|---|
| clk_core | 80 MHz | 73.72, 70.20, both fail | 63.59, fails |
| clk_out | 100 MHz | 131.80, 122.67 | 106.07 |
| clk_eth | 125 MHz | 161.42, 154.99 | 135.81 |
| clk_ser | 200 MHz | 255.95, 164.20 fails | 236.46 |
| clk_rx0 to clk_rx3 | 100 MHz | 132.68 to 169.89 | 128.35 to 144.72 |

The flags take one LUT level out of the start loop, which is still the worst
core path on grade 8 seed 2 and grade 7 (`module_end` out to the unit and
back). On seed 1 the worst core path is new, in the event merger, ten LUT
levels from one link's drop flag through the free-port arbitration into the
other link's copy step and list-head enable, across 70 columns of the bottom
rows:

```
  clk-to-q  0.40   0.40 Source u_event_unit.u_merger.dropping_r[0]_TRELLIS_FF_Q.Q
   routing  2.57   2.97 Net u_event_unit.u_merger.dropping[0] (96,90) -> (37,90)
   routing  2.54   9.19 Net u_event_unit.u_merger.ring_in[1]_LUT4_Z_A[3] (46,92) -> (105,92)
   routing  1.90  11.61 Net u_event_unit.u_merger.cur[1]_..._CCU2C_CIN_S1[3] (105,92) -> (62,92)
     setup  0.00  13.56 Source u_event_unit.u_merger.lhead[1]_TRELLIS_FF_Q_7.CE
2.38 ns logic, 11.19 ns routing
```

On seed 2 clk_ser misses because link 1's own reset flop was placed at
(11,36), on the far side of the die from the 33 LUTs of link 1 that it feeds
at about (97,73), 5.40 ns of routing. Link 0's reset flop sits in the same
tile. Both have the same input and the same clock and reset, and the tiles
near link 1 hold 73 other flops on the ser clock and `por`, so a lack of
compatible tiles does not explain it. We did not find the cause. Commit
`2feec28` (run 41) gives each link two reset flops, which does not remove it.

## Run 40: the engine and unit apart

`make full CORES=12 SEEDS="1 2 3" FLOORPLAN=1` and `SPEED=7 SEEDS=1` on commit
`637d7ac`, in which every net between a core's engine and its unit starts at a
flop (`runs/core-ooc.md`, *Engine and unit apart*). All four jobs routed
(router1 4,604 to 6,377 s) with 12 of 12 buffers on a global network and no
hold violation, at 84 % of the logic cells (70,465), 95 block RAMs and 96
multipliers. Seed 1 of each grade passes all 86 crossing groups and packs its
bitstream. The placer's core-clock estimate rose to 59.52, 55.62 and 62.04 MHz
(53.85, 48.24 and 45.38 in run 38).

| Clock | Target | Grade 8, seeds 1, 2, 3 | Grade 7, seed 1 |
|---|---|---|---|
| clk_core | 80 MHz | 73.05, 73.22, 79.31, all fail | 69.03, fails |
| clk_out | 100 MHz | 127.24, 133.49, 133.30 | 122.00 |
| clk_eth | 125 MHz | 139.90, 150.60, 141.56 | 121.85, fails |
| clk_ser | 200 MHz | 250.94, 289.10, 283.37 | 254.26 |
| clk_rx0 to clk_rx3 | 100 MHz | 136.74 to 178.00 | 122.56 to 153.73 |
| eth_rx_clock | 125 MHz | 256.21 to 278.40 | 218.67 |

The start loop is gone from every job. Seed 3 reaches 79.31 MHz, 0.11 ns
short, and grade 7 69.03 MHz, the best figures of the 12-core image on both
grades. The worst core path of all four jobs is now decoder 0's output: from
a prefetch slot of its LIFO or FIFO through the merge of the two heads and
the hit count into the output buffer's data input. The slots and the output
buffer sit at the bottom of the die near the event unit, or near its link,
and the merge logic 25 to 60 rows away, so the path has two long hops:

```
  clk-to-q  0.40   0.40 Source decoder[0].u_hit_decoder.pair[1].store.fifo_queue.slot1_TRELLIS_FF_Q_8.Q
   routing  2.76   3.15 Net decoder[0].u_hit_decoder.pair[1].store.fifo_queue.slot1[8] (2,72) -> (29,43)
   routing  2.68  12.61 Net decoder[0].u_hit_decoder.emit_data[7] (29,51) -> (15,84)
     setup  0.00  12.61 Source decoder[0].u_hit_decoder.output_stage.slot0_TRELLIS_FF_Q_7.M
2.38 ns logic, 10.23 ns routing
```

That is seed 3, with ten LUT levels between the two hops. A register between
the emit multiplexer and the output buffer would take one hop out; the
buffer's space count and its withdraw rule would then have to cover the item
in that register. Not tried. On grade 7 clk_eth misses at 121.85 MHz in the
transmitter, whose logic spreads from (8,3) to (45,15) (6.91 of 8.21 ns in
routing); the same control-port RTL met 125.52 to 146.46 MHz in runs 38 and 39.


## Run 41: two reset flops per output link, and every grade-8 clock met

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7 SEEDS="1 2"` on
commit `2feec28`: run 40's RTL with the ser reset taken through two flops of
each link's own (`doc/output.rst`). Seeds 3 and 4 of grade 8 were placed and
routed from the same netlist with `flow/flow.py pnr`. All four jobs of the
`make full` calls routed (router1 4,546 to 6,854 s) with 12 of 12 buffers on a
global network and no hold violation, at 84 % of the logic cells (70,390),
95 block RAMs and 96 multipliers. Seed 1 of each grade passes all 86
crossing groups and packs its bitstream. For grade 8 seed 2 the crossing
report and the bitstream were run by hand with the commands of
`flow/full_run.py`: 86 groups pass and the bitstream packs.

| Clock | Target | Grade 8, seeds 1, 2 | Grade 7, seeds 1, 2 |
|---|---|---|---|
| clk_core | 80 MHz | 75.83 fails, 83.04 | 67.20, 65.04, both fail |
| clk_out | 100 MHz | 131.91, 133.62 | 111.57, 111.05 |
| clk_eth | 125 MHz | 153.92, 164.96 | 129.22, 142.90 |
| clk_ser | 200 MHz | 286.29, 267.74 | 276.55, 279.41 |
| clk_rx0 to clk_rx3 | 100 MHz | 145.10 to 172.35 | 118.54 to 151.58 |
| eth_rx_clock | 125 MHz | 264.20, 272.48 | 240.85, 234.58 |

Seeds 3 and 4 of grade 8 (router1 6,513 and 6,205 s, 12 of 12 buffers on a
global network, no hold violation) meet every clock but the core clock: core
75.84 and 71.51 MHz, out 120.96 and 119.29, eth 160.59 and 156.84, ser
290.36 and 272.11, rx 138.20 to 170.42. Their worst core path is decoder 0's
output, as in run 40 (13.19 and 13.98 ns). Their crossing reports and
bitstreams were not run.

On grade 8 seed 2 every clock of the 12-core image meets, for the first
time, with no hold violation. It is the only one of the four grade-8 seeds
that meets, so the release rule (the committed seed and one of three others)
is not met. Its worst core path runs from decoder 0's
input slice through the event table into its item register (12.04 ns,
10.21 ns of routing). On grade 7 every clock but the core clock meets on
both seeds. The worst core path of grade 8 seed 1 and of both grade-7 jobs is
the done handshake, from the merger's grant through one core's handshake and
the merger's candidate logic into another core's handshake and its
registered `module_ready` (13.19, 14.88 and 15.37 ns, 11.89 to 14.08 ns of
routing):

```
  clk-to-q  0.40   0.40 Source u_event_unit.u_merger.grant_valid_TRELLIS_FF_Q.Q
   routing  4.79   5.18 Net pool[0].u_core_unit.handshake_LUT4_Z_D[1] (90,3) -> (60,79)
   routing  3.15   8.52 Net u_event_unit.u_merger.cand_valid_LUT4_B_Z[0] (60,79) -> (59,18)
   routing  1.74  10.44 Net pool[8].u_core_unit.entry_complete_TRELLIS_FF_Q_DI_LUT4_Z_1_C[2] (59,18) -> (45,31)
     setup  0.00  13.19 Source pool[8].u_core_unit.module_ready_TRELLIS_FF_Q.M
1.29 ns logic, 11.89 ns routing
```

Leaving the handshake out of `module_ready`'s next value was tried and not
kept, because the later start fails the 177.4 M hits/s run
(`runs/full-rate.md`, *A later start after the done handshake, not kept*).
With the two reset flops per link, link 1's second flop still sits 57
columns from the link on grade 8 seed 2, but that hop now takes 3.04 ns and
clk_ser meets on all four jobs.

## Run 42: the registered done ready, the decoder's entry register and data clears, and the committed seed meets

`make full CORES=12 SEEDS="1 2 3 4" FLOORPLAN=1` and `SPEED=7 SEEDS="1 2"` on
commit `efcc323`. Against run 41 it has five changes, each aimed at a worst
path of run 41 and each checked in simulation with a check seen to fail:

| Commit | Change | Run 41 path it takes apart |
|---|---|---|
| `dcaf5c3` | each core's `core_done_ready` is a flop, set a cycle ahead | done handshake, grade 8 seed 1 and both grade-7 jobs (13.19 to 15.37 ns) |
| `bb08ff2` | an entry register in front of the decoder's output buffer | decoder 0's merge into the output buffer, grade 8 seeds 3 and 4 (13.19, 13.98 ns) |
| `e6b4da6` | the slice works out a header's block count on entry | slice head into the dispatch fit compares (12.05 ns on grade 8, 14.38 ns on grade 7) |
| `516f271` | the cores' slot-free flags registered before the control port's count | core reset copy into the free-slot count (12.04 ns) |
| `efcc323` | the decoder's read-ahead and output data registers take a clear | decoder 0's stray data flops |

The last change comes from a count of stray cells, cells placed 20 or more
tiles from every cell they share a net of at most 12 loads with. In run 41
there were 277 to 407 per job, and decoder 0 had the most (96 to 158), all of
them data registers of its read-ahead queues and output buffer. These had no
LSR net, unlike most of the decoder's flip-flops, and every flip-flop of a
logic tile shares one. In run 42 decoder 0 has 13 on grade 8 seed 4 and 33 on
grade 7 seed 2, and its output is no longer the worst path of any job.

All six jobs routed (router1 5,876 to 8,711 s on grade 8) with 12 of 12
buffers on a global network and no hold violation, at 84 % of the logic
cells (70,422), 95 block RAMs and 96 multipliers.

| Clock | Target | Grade 8, seeds 1, 2, 3, 4 |
|---|---|---|
| clk_core | 80 MHz | 83.79, 74.14 fails, 84.50, 76.01 fails |
| clk_out | 100 MHz | 114.74, 121.26, 127.86, 130.33 |
| clk_eth | 125 MHz | 143.39, 154.11, 150.94, 161.97 |
| clk_ser | 200 MHz | 289.35, 272.48, 268.02, 238.38 |
| clk_rx0 to clk_rx3 | 100 MHz | 130.51 to 172.09 |
| eth_rx_clock | 125 MHz | 284.50 to 315.86 |

Grade 8 seeds 1 and 3 meet every clock with no hold violation, so the
committed seed and one other meet. Seed 1 passes all 86 crossing groups and
packs its bitstream in `make full`. For seed 3 the crossing report and the
bitstream were run by hand with the commands of `flow/full_run.py`: 86 groups
pass and the bitstream packs. Seeds 2 and 4 miss the core clock. Their worst
paths are a decoder's input and output placed apart from the decoder: on seed
2 link 1's crossing FIFO output register at (80, 16) drives decoder 1's input
logic at (16, 89) (6.35 ns of routing, 13.49 ns in all), and on seed 4
decoder 1's reset copy at (79, 65) and its output stage, split between
columns 16 and 79, give 13.16 ns. The worst paths of the two seeds that meet
are decoder 0's drain sequencer into its `header_sent` reset (11.94 ns,
seed 1) and decoder 2's take into link 2's crossing FIFO read address
(11.83 ns, seed 3):

```
  clk-to-q  0.40   0.40 Source decoder[0].u_hit_decoder.pair[0].store.fifo_issuing_TRELLIS_FF_Q.Q
   routing  1.60   6.33 Net decoder[0].u_hit_decoder.output_stage.entry_valid_LUT4_C_1_Z[3] (22,32) -> (17,52)
   routing  2.17  11.65 Net decoder[0].u_hit_decoder.header_sent_TRELLIS_FF_Q_LSR (34,53) -> (34,89)
     setup  0.29  11.94 Source decoder[0].u_hit_decoder.header_sent_TRELLIS_FF_Q.LSR
2.48 ns logic, 9.45 ns routing
```

![Placement of the 12-core image of run 42, grade 8, seed 1](full-size-grade8-run42.png)

On grade 7 neither seed meets. The core clock reaches 73.38 and 72.27 MHz,
the best grade-7 figures so far (69.03 in run 40), but seed 1 also misses
clk_out (94.17 MHz) and clk_ser (195.35 MHz), seed 2 misses clk_ser (146.48
MHz), and seed 1's crossing report fails one group. All three output-side
misses are flip-flops of one output link placed on the far side of the die:
seed 1's phase FIFO write-reset synchronizer of link 1 sits at (18, 74) and
drives link 1's serializer at (102, 74) (4.33 ns of routing against 5 ns, and
its crossing group's 7.66 ns against 5 ns), the out reset at (17, 9) reaches
link 1's full flag through 9.74 ns of routing, and seed 2's link 0
`link_reset_early` sits at (75, 7) with 6.37 ns to its second flop at
(22, 75). eth (128.12, 135.92 MHz), rx (124.10 to 159.21 MHz) and the other
crossing groups meet, and there is no hold violation. The worst grade-7 core
paths are a core's load stage from a stray `last_origin_row` (seed 2, 13.84
ns) and decoder 0's drain sequencer into its `trailer_done` reset (seed 1,
13.63 ns).

## Run 43: every core data flop on the core reset

`make full CORES=12 SEEDS="1 2 3 4" FLOORPLAN=1` and `SPEED=7 SEEDS="1 2"` on
commit `a96e74b`: run 42's RTL with every clk_core data flip-flop of the core
on the core reset, so that a core's flip-flops share one LSR net
(`runs/core-ooc.md`, *Data flops on the core reset*). It started 50 minutes
after run 42 and routed more slowly with twelve jobs on the machine. When
main was last updated, grade 8 seeds 1 and 3 had routed (router1 11,428 and
8,273 s) and seeds 2 and 4 and both grade-7 jobs were still routing, so the
change was taken off main again (commit `a927c09`) and the figures below
stand for `a96e74b` only.

| Clock | Target | Grade 8, seeds 1, 3 |
|---|---|---|
| clk_core | 80 MHz | 85.65, 85.83 |
| clk_out | 100 MHz | 132.61, 125.38 |
| clk_eth | 125 MHz | 150.78, 142.88 |
| clk_ser | 200 MHz | 246.12, 293.94 |
| clk_rx0 to clk_rx3 | 100 MHz | 146.97 to 163.05 |
| eth_rx_clock | 125 MHz | 277.78, 266.74 |

Both have 12 of 12 buffers on a global network and no hold violation, at
71,083 logic cells (85 %). Their crossing reports and bitstreams were run by
hand with the commands of `flow/full_run.py`: 86 groups pass on each and
both bitstreams pack. The worst core path of both is the control port's
module-cycle statistic, from a core's reset copy through its done handshake
and the top level's priority select of `done_cycles` into the port's input
register (11.68 and 11.65 ns, 9.66 ns of routing). Seeds 2 and 4 and grade 7
were not reported, so this run does not yet show the release rule.

Seed 4 had in fact finished routing (router1 12,712 s) before the jobs were
stopped, only its crossing report and bitstream had not run. Both were run
by hand afterwards: 86 groups pass and the bitstream packs. It meets every
clock with 12 of 12 buffers on a global network and no hold violation.

| Clock | Target | Grade 8, seed 4 |
|---|---|---|
| clk_core | 80 MHz | 87.97 |
| clk_out | 100 MHz | 120.15 |
| clk_eth | 125 MHz | 160.46 |
| clk_ser | 200 MHz | 282.89 |
| clk_rx0 to clk_rx3 | 100 MHz | 146.74 to 174.83 |
| eth_rx_clock | 125 MHz | 268.60 |

Its worst core path is again the module-cycle statistic (11.37 ns, 9.35 ns
of routing). With seeds 1, 3 and 4 meeting, `a96e74b` meets the release
rule on grade 8, and it went back on main (commit `f571379`). Seed 2 and
both grade-7 jobs were restarted and then stopped again after about 25 minutes,
in favour of run 44, which carries the same core change.

## Run 44: the statistic's registers, the decoder clears and each output link's own resets (not kept)

`make full CORES=12 SEEDS="1 2 3 4" FLOORPLAN=1` and `SPEED=7 SEEDS="1 2"`,
then `SPEED=7 SEEDS="3 4"`, on commit `90b6fc2`: the RTL of run 43 with
three changes, each aimed at a worst path of run 42 or 43.

| Commit | Change | Path it takes apart |
|---|---|---|
| `d5393a3` | the decoder's drain-state clears as logic, and the output stage's pop without the reset | finish logic into `trailer_done` through a merged sync reset (13.27 ns) and the reset copy into `tag1`'s enable (13.61 ns), run 42 grade 7 seed 1 |
| `3309a9a` | the module-cycle statistic passes a register beside each core and one per band of four | a core's reset copy through the done handshake into the control port, run 43 seeds 1, 3 and 4 (11.37 to 11.68 ns) and run 42 grade 7 (13.61, 13.78 ns) |
| `90b6fc2` | each output link makes its out and ser resets from synchronizers of its own | the shared out reset and a link's ser reset flop placed across the die, run 42 grade 7 (clk_ser, clk_out and one crossing group) |

The decoder change proves equal to the decoder of run 43 with
`formal/equiv.sh` (`doc/decoder_rtl.rst`). The output links' resets have
simulation checks against the shared resets, each seen to fail. `make test`
passed (85 of 85) and the full-rate run passed at both spacings
(`runs/full-rate.md`, *Rerun on 90b6fc2*).

Before routing, the stray cells of the placement (20 tiles or more from
every cell they share a net of at most 12 loads with) fell from 741 and 614
in run 42 to 205 and 257 (grade 8 and grade 7, seed 1). Decoder 0 went from
61 to 5 and core 0 from 118 to 22, mostly from run 43's core change.

All eight jobs routed with 12 of 12 buffers on a global network and no hold
violation (router1 7,214 to 14,892 s with ten jobs on the machine).

| Clock | Target | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seeds 1, 2, 3, 4 |
|---|---|---|---|
| clk_core | 80 MHz | 78.83 fails, 84.74, 76.55 fails, 85.84 | 66.00, 72.43, 61.02, 76.06, all fail |
| clk_out | 100 MHz | 127.45, 122.12, 119.76, 130.70 | 109.73, 108.83, 105.61, 105.17 |
| clk_eth | 125 MHz | 149.30, 162.15, 149.57, 157.41 | 132.00, 138.87, 144.28, 134.61 |
| clk_ser | 200 MHz | 299.22, 307.79, 228.83, 306.56 | 257.67, 275.33, 262.26, 260.69 |
| clk_rx0 to clk_rx3 | 100 MHz | 130.94 to 176.90 | 114.13 to 156.30 |
| eth_rx_clock | 125 MHz | 285.39 to 310.17 | 247.95 to 292.65 |

On grade 7 every clock but the core clock now meets on all four seeds, where
clk_ser failed on both seeds of run 42, and the crossing reports of every
grade-7 seed pass (86 groups). On these four seeds the output links' own
resets did what they were for, but in run 45 a link's synchronizer was
placed across the die again.

On grade 8, seeds 2 and 4 meet every clock, pass their 86 crossing groups and
pack. The committed seed 1 and seed 3 miss the core clock, so the release
rule is not met. The worst path of seeds 1 to 3 (12.69, 11.80 and 13.06 ns)
and of grade 7 seeds 1 to 3 is
inside the event merger, from link 0's `dropping_r` to link 1's `closed_ok`
or list-head enable, with the merger spread along the bottom rows from
x 34 to x 100:

```
grade 8, seed 1
  clk-to-q  0.40   0.40 Source u_event_unit.u_merger.dropping_r[0]_TRELLIS_FF_Q.Q
   routing  2.75   3.15 Net u_event_unit.u_merger.dropping[0] (100,90) -> (42,89)
   routing  2.05   8.56 Net ..._phase_TRELLIS_FF_Q_1_DI_LUT4_Z_C_LUT4_Z_D[3] (46,90) -> (89,90)
   routing  1.63  12.39 Net ..._closed_ok_TRELLIS_FF_Q_1_DI_LUT4_Z_C[3] (64,91) -> (93,90)
     setup  0.00  12.69 Source u_event_unit.u_merger.closed_ok_TRELLIS_FF_Q_1.DI
2.38 ns logic, 10.31 ns routing
grade 7, seed 3
     setup  0.00  16.39 Source u_event_unit.u_merger.lhead[1]_TRELLIS_FF_Q_5.CE
2.75 ns logic, 13.64 ns routing
```

The path is the one noted in run 39 and left there. The statistic's path,
the worst of run 43, is gone, and with it the margin that hid this one. On
grade 7 seed 4 the worst path is the dispatch bus into a core's
`module_ready` (13.14 ns, 10.81 ns of routing).

Because the committed seed misses, the three changes were taken off main
again (commit `a7a8436`), which puts main back on the RTL of run 43, the last
run that meets the release rule. They are the base for the next run,
together with a fix of the merger path.

## Run 45: three more cuts on top of run 44, grade 7 only

`make full CORES=12 SPEED=7 SEEDS="1 2" FLOORPLAN=1` on commit `42f10b9`, a
branch off run 44's RTL with three more changes: the decoder's buffer flags
cleared by logic (proved equal with `formal/equiv.sh`), returned blocks
passing a register beside the dispatch (`dispatch.m` updated and passing,
6,344,454 states in 142 s), and a slot's ready bit reaching the core's
`module_ready` a cycle after it is set, so that the dispatch bus stays out of
that flop's input (its check fails with the old formula). `make test` passed
85 of 85, and the full-rate run passed at both spacings, at 9,030 ns with a
crossing FIFO peak of 459 of 512 against 375.

Seed 2 routed (router1 8,637 s): core 76.76 MHz, the best grade-7 core figure
so far, but clk_ser 164.47 and clk_eth 100.73 MHz fail. The worst core path
is the event table's pick from a slice head (13.03 ns, 10.90 ns of routing).
clk_ser fails because link 1's phase FIFO synchronizer of the out reset was
placed at (39, 35), 61 columns from the link, although its source is now the
link's own out reset, so the output links' own resets do not keep every
synchronizer at its link. clk_eth fails in the transmitter, spread from
(7, 3) to (29, 24). Seed 1 (router1 8,955 s) meets every clock but the core
clock (75.57 MHz), with clk_ser at 213.22 MHz, and its worst core path is the
table's pick again (13.23 ns, 10.90 ns of routing). Both jobs have 12 of 12
buffers on a global network and no hold violation. The table's pick is
now the worst core path where the merger path is not; runs 46 and 47 cut
both, and these three changes reached main with run 47.

## Run 46: the merger's event change on its own flag, on top of run 45

`make full CORES=12 SEEDS="1 2 3 4" FLOORPLAN=1` and `SPEED=7` with the same
seeds on commit `1b48bdf`: the RTL of run 45 (run 44's three changes and
run 45's three cuts) with the event merger's move to the next event taken
from the link's own `moving` flag instead of `dropping || step`. The two are
the same function (`formal/equiv.sh` proves the merger equal to the one
before, 3,660 equivalence cells), but with both forms in the netlist
synthesis had built link 1's event change, `closed_ok` and list-head enable
through link 0's drop flag, the worst path of run 44. `flow/fanin.py` finds
all 33 of link 1's `closed_ok`, `phase`, `cur` and `lhead` flops reached from
link 0's drop flag in run 44's synthesized netlist and none in this one.
`make test` passed 85 of 85 with the known miss. Twelve jobs shared the
machine with run 47; router1 took 11,266 to 13,784 s on grade 8.

| Clock | Target | Grade 8, seeds 1 to 4 |
|---|---|---|
| clk_core | 80 MHz | 94.22, 84.14, 89.63, 88.83 |
| clk_out | 100 MHz | 117.03, 136.69, 139.08, 132.33 |
| clk_eth | 125 MHz | 142.31, 121.48 fails, 127.65, 122.38 fails |
| clk_ser | 200 MHz | 249.19, 285.39, 312.30, 227.69 |
| clk_rx0 to clk_rx3 | 100 MHz | 133.24 to 175.07 |
| eth_rx_clock | 125 MHz | 281.85 to 330.80 |

Every job has 12 of 12 buffers on a global network and no hold violation,
86 crossing groups pass on each and all four bitstreams pack, at 70,987
logic cells (85 %) on seed 1. Seeds 1 and 3 meet every clock, so `1b48bdf`
meets the release rule. 94.22 MHz is the best core figure of any 12-core
run. The merger path is gone from every job. The worst core paths are
decoder 3's trailer test into link 3's crossing FIFO read address (seed 1,
10.61 ns), a core reset copy through the done handshake into the merger's
candidate pick (seed 2, 11.89 ns), a core engine's spill head into its
column load (seed 3, 11.16 ns) and the event table's pick from a slice head
(seed 4, 11.26 ns).

clk_eth misses on seeds 2 and 4 by 0.23 and 0.17 ns. The path is inside the
Ethernet transmitter, from its frame-type flag out to a LUT at (35, 20) on
seed 2 and (30, 20) on seed 4 and back to the flops near (10, 3); on seed 2
all three inputs of that LUT come from flops at (14, 2) to (14, 4). The
transmitter's 1,179 cells are spread over x 2 to 63 (median x 41 and 43)
and y 2 to 55 on both seeds. The placer puts the control port's register
bank and executor in the free channel (median x 56 to 59, y 41 to 51) and
both MACs along the top rows (median x 41 to 57, y 4), so the transmitter
stretches from its output flops near the Ethernet pins in the top-left
corner to the receiver and the register bank, and 762 of its cells on run
47 seed 1 lie at x 40 or more; outside the transmitter their connections go
mostly to the register bank's group reset, the receiver's address slots and
ARP fields, and the executor. Run 44 seed 1
had the same layout (transmitter median x 43) and met clk_eth at 149.30 MHz,
so the layout alone does not decide the miss, and we did not find what
does; it is noted as a weakness.

Grade 7, seeds 1 to 4 (router1 14,628, 7,817, 14,340 and 13,723 s): the
core clock gives 77.80, 71.20, 79.46 and 74.84 MHz, 79.46 the best grade-7
figure, 0.08 ns short, and clk_eth misses on all four (119.79, 114.64,
106.84 and 113.10 MHz), as does clk_ser on seed 4 (185.60 MHz). Every job
has 12 of 12 buffers on a global network and no hold violation, 86 crossing
groups pass on each and all four bitstreams pack. The worst core path of
seeds 2 and 4 is the event table's pick from a slice head into `e_item`
(14.05 and 13.36 ns), which run 47 cuts; that of seed 3 runs inside core 7's
engine from its spill head to its spill count across 41 rows (12.59 ns, 9.28
ns of routing), and that of seed 1 inside the merger from link 0's popped
module word to the unread flag (12.85 ns).

## Run 47: the event table's registered pick flags

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7` with the same
seeds on commit `ae9d253`: run 46 with the event table's select taking its
pick from `pickable`, a flag per link registered from the slice's head and
the link's state, so that no slice flop reaches `rr`, `e_link`, `e_kind` or
the engine phase in one cycle (`flow/fanin.py` finds all 13 reached in run
46's netlist and none in this one). A simulation check stops the run if a
set flag is stale, and fails all 25 event-unit cases when the flags are
never cleared. The first header after a core reset is now taken in the
seventh cycle, and the event bench's bound was moved with it. `make test`
passed 85 of 85 with the known miss, and both full-rate runs pass
(`runs/full-rate.md`, *Rerun on 42f10b9 and ae9d253*).

| Clock | Target | Grade 8, seeds 1, 2 |
|---|---|---|
| clk_core | 80 MHz | 87.84, 85.76 |
| clk_out | 100 MHz | 124.81, 137.29 |
| clk_eth | 125 MHz | 128.12, 132.40 |
| clk_ser | 200 MHz | 318.88, 322.27 |
| clk_rx0 to clk_rx3 | 100 MHz | 140.00 to 165.23 |
| eth_rx_clock | 125 MHz | 309.69, 292.48 |

Both jobs (router1 11,802 and 10,046 s) have 12 of 12 buffers on a global
network and no hold violation, pass their 86 crossing groups and pack, at
71,196 logic cells (85 %). Both meet every clock, so `ae9d253` meets the
release rule on grade 8 and is the RTL of main. The worst core paths are
decoder 0's module flag through the crossing FIFO read into its held hit
count (seed 1, 11.38 ns, 8.86 ns of routing) and the merger's current event
through the oldest-event compare into `oldest_valid` (seed 2, 11.66 ns).
clk_eth passes with 0.20 ns on seed 1, on a transmitter path from the
receiver's ARP flag at (19, 3) out to LUTs at (50, 7) and (50, 6) and back,
the same spread as in run 46.

![Placement of the 12-core image of run 47, grade 8, seed 1](full-size-grade8-run47.png)

On grade 7, seed 2 routed (router1 12,117 s): core 67.19 MHz and clk_eth
109.88 MHz fail, every other clock meets. The table's pick is no longer the
worst path; it is decoder 0's output stage, whose commit from the slice goes
through a LUT at (77, 30), about 50 columns and 27 rows from the rest of the
decoder near (14 to 30, 57), and back to the output stage's tag enable
(14.88 ns, 13.18 ns of routing). It has 12 of 12 buffers on a global network
and no hold violation, passes its 86 crossing groups and packs. Seed 1 had
about 18,000 arcs left when main was last updated and was not finished.

## Run 48: the transmitter's reply store fixed near the RGMII pins (not kept)

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7` with seeds 1 to 3
on commit `b4fe41a`: the RTL of run 47 with one more fixed bel in the
floorplan, the control port transmitter's reply store on the free block RAM
of row 22 nearest column 55 (X55/Y22, set by `flow/floorplan.py` of that commit). In run 47 the
store sat at X49/Y46 beside the executor, the transmitter's state decode
LUT at (33, 17) drove 28 loads from (8, 3) to (48, 50), and every clk_eth
miss of runs 46 and 47 ran through it. Synthesis was reused from run 47.

| Clock | Target | Grade 8, seeds 1, 2 | Grade 7, seed 2 |
|---|---|---|---|
| clk_core | 80 MHz | 72.80 fails, 68.77 fails | 60.43 fails |
| clk_eth | 125 MHz | 162.71, 177.27 | 147.49 |
| clk_out | 100 MHz | 131.80, 130.84 | 109.23 |
| clk_ser | 200 MHz | 283.29, 235.07 | 250.56 |
| clk_rx0 to clk_rx3 | 100 MHz | 147.86 to 167.28 | 129.80 to 143.20 |
| eth_rx_clock | 125 MHz | 297.62, 294.90 | 255.95 |

clk_eth now has its largest margins of any 12-core run, on grade 7 too
(147.49 MHz against 106.84 to 119.79 in runs 46 and 47). The worst
transmitter path of grade-7 seed 2 stays within x 24 to 43 and y 3 to 5
(6.78 ns). Every job has 12 of 12 buffers on a global network and no hold
violation, passes its 86 crossing groups and packs (router1 12,755 and
9,497 s on grade 8, 9,600 s on grade-7 seed 2).

The core clock fails on all three jobs, on one path. Link 3's crossing FIFO
block RAM was placed in the free channel (X69/Y46 on grade-8 seed 1, X60/Y46
on grade-8 seed 2, X69/Y46 on grade-7 seed 2), about 40 columns and 35 rows
from decoder 3 at the lower right, and the path goes from the FIFO's level out to decoder 3's
queue test and back into the FIFO's read pointer chain and RAM address
(13.74 ns on grade-8 seed 1, 2.46 ns of it logic). On run 47's grade-7 seed
2 that RAM sat at X100/Y70. The receiver's store moved as well, from X60/Y46
in that job to row 22 (X73/Y22 and X69/Y22 here), and we think that the
channel's row-46 block RAMs it left free drew link 3's FIFO, but this was
not checked. `b4fe41a` misses the release rule, and the pin was taken off
main again. The next step is to fix each link's crossing FIFO RAM near its
decoder as well, together with the store.
Grade-7 seeds 1 and 3 had not finished routing when this was written.

![Placement of run 48, grade 8, seed 1](full-size-grade8-run48.png)

## Run 49: four path changes on top of run 48 (not kept)

`make full CORES=12 SEEDS="1 2" FLOORPLAN=1` and `SPEED=7` with seeds 1 to 3
on commit `a968de3`: run 48's floorplan with four changes, each of which
leaves the late signal of a path to select among values formed from flops.

- Core engine: each queue count's value less one and plus one, and each
  head's decoded window position, are formed before the merge's choice,
  which then only selects (`runs/core-ooc.md`, *Take selects among flop
  values*). In the synthesized core the take reaches the counts through one
  carry chain instead of two.
- Event merger: the free port's core and blocks are loaded every cycle and
  selected without the copy's `step` (13.72 ns into `free_blocks` on run 47's
  grade-7 seed 2); `free_valid` keeps the full condition.
- Decoder: each pair's LIFO-or-FIFO choice is formed from its own heads
  (`runs/decoder-ooc.md`, *Merge choice per pair*).
- Crossing FIFO: the stepped read pointer and each Gray value are formed from
  flops, and the read enable only selects.

`formal/equiv.sh` proves the engine (with the grid as a shared box), the
decoder and the FIFO equal to those of run 47 (1,716, 2,287 and 426 cells),
and the merger but for the free word (3,639 cells), whose simulation check
stops all 25 event unit cases when the `free_held` test is inverted. The
core and decoder lockstep benches pass against run 47's RTL, `make test`
passed 85 of 85 with the known miss, and both full-rate runs give run 47's
figures (8.23 us at the rated rate, 8.45 us and a crossing FIFO peak of 408
of 512 at 9,030 ns spacing).

Grade 7, seed 1 (router1 13,108 s): clk_core 74.76 MHz fails, every other
clock meets (eth 125.09, out 117.84, ser 212.90, rx 134.61 to 139.45,
eth_rx_clock 215.70 MHz). It has 12 of 12 buffers on a global network and
no hold violation, passes its 86 crossing groups and packs.
clk_eth's worst path is now in the control port's register bank, not the
transmitter. The worst core path is again a crossing FIFO placed away from
its decoder: link 2's RAM at X89/Y46 with its read logic at (70 to 78, 42 to
45), decoder 2 at (115, 47 to 53), 13.38 ns with 10.85 ns of routing. The
pointer's carry chain after the read enable is gone (one LUT from the enable
to the RAM address), but the two crossings of 30 to 40 columns remain. Among
flip-flop endpoints (a longest-path search over the routed SDF by a script
not kept in the repository, top 40) the worst are the merger's unread flag from a popped module word and
its done-ready flags from a drop flag (12.29 ns), which these changes do not
touch, then decoder 0 into its crossing FIFO's pointer synchronizer (12.18
ns). The engine's paths from a queue head end at 11.90 ns and below, and no
path into the merger's `free_blocks` is among the 40.

When main was last updated, grade-8 seed 2 had 90 arcs left to route,
grade-8 seed 1 7,896, grade-7 seed 2 4,649 and grade-7 seed 3 35,369, so the
release rule is not shown for `a968de3` and the four changes were taken off
main with the reply store pin. Run 48's grade-7 seed 1 finished later:
clk_core 57.13 MHz on link 3's crossing FIFO at X51/Y46 (17.50 ns), clk_eth
132.31 MHz, every other clock met, no hold violation, 86 crossing groups
pass and the bitstream packs.

## Run 50: 2 cores, the reset and spy mends, every crossing kind and the pin figures

`make full CORES=2 SEEDS="1 2" FLOORPLAN=0` on commit `586ee2f`, whose RTL
is that of run 51 below: the merger's drop mark from the links' own flag, the
output counters and spy tap taken from the words that leave the pins, the
spy status taken on two equal eth samples, and a DELAYG (`SCLK_CENTERED`) on
each RGMII receive pin. The flow reports every crossing kind of the clock
plan (`flow/crossing_report.py`) and the pin paths (`flow/pin_timing.py`).
This is not the product's pool and not the release image. It was run to see
the new reports on routed output of this RTL while the 12-core jobs route.

Both seeds meet every clock with no hold violation and all 12 buffers on
global networks, and both bitstreams pack.

| Clock (MHz) | Seed 1 | Seed 2 | Aim |
|---|---|---|---|
| clk_core | 101.10 | 99.84 | 80 |
| clk_out | 125.16 | 134.21 | 100 |
| clk_ser | 233.54 | 263.92 | 200 |
| clk_eth | 177.68 | 163.16 | 125 |
| rx0 to rx3 | 150.29 to 174.34 | 155.35 to 172.18 | 100 |
| eth_rx_clock | 333.33 | 284.74 | 125 |

The crossing report passes on both seeds with 155 groups in 7 kinds and no
crossing of unknown kind. Least margins on seed 1 (seed 2):

| Kind | Groups | Least margin (ns) |
|---|---|---|
| Gray-code pointer | 27 | 1.16 (0.40) |
| level through `sync_bit` | 108 | 0.89 (0.86) |
| register bridge, held address, data and write flag | 2 | 2.94 (2.99) |
| relay refuse flag | 4 | 1.79 (1.26) |
| register bridge, read data and status back to eth | 2 | 4.12 (4.48) |
| spy arm settings held in eth | 5 | 7.99 (7.75) |
| LUT RAM read by the other clock | 7 | 2.94 (2.83) |
| block RAM read by the other clock | 26 RAMs | no fabric path |

On the 2-core run of main before these changes (commit `885a294`, same
command) the report found the spies' arm settings as five groups of no known
kind (`control_spy.v` line 61), and it passed once they had a kind with the
held data's limit (largest 2.24 ns against 10 ns). Seed 2's Gray pointer
margin of 0.40 ns is a skew against half the ser period.

Pin figures, the same on both seeds and, as nextpnr models them, on every
run: RGMII receive clock 0.250 ns from the pad to the DCCA and 0 over the
global network, each data pad 0.050 ns to its IDDRX1F, with the DELAYG at
39 taps and no arc for it. Every ODDRX1F of RGMII transmit and both output
links has 0.150 ns of clock arrival and 0.100 ns to its pad cell, a spread of
0.000 ns per interface. The budgets in `doc/budgets.rst` (*Control port
timing*) and `doc/output.rst` (*Output timing budget*) take these figures and
mark the rest as assumed, because nextpnr gives no global network, tap or
pad buffer delay.

## Run 51: 12 cores, the reset and spy mends

`make full CORES=12 SEEDS="1 2 3 4" FLOORPLAN=1` and `SPEED=7` with seeds 1
to 3 on commit `ac3d26d`, the RTL of main, with run 47's floorplan. The RTL
differs from run 47 in the event merger's drop mark, the output path's
counting and phase FIFO reset, the spy's status crossing and the DELAYG on
the RGMII receive pins (run 50). Before placing, the merger change was
timed out of context with the event unit's wrapper (`runs/event-ooc.md`
commands), because its first form put the new mark bypass behind the
opened compare:

| Event unit, out of context | main (`885a294`) | first form (`1e8e505`) | `ac3d26d` |
|---|---|---|---|
| grade 8, seed 1 | 112.65 MHz | 106.53 MHz | 115.93 MHz |
| grade 7, seed 1 | 93.67 MHz | 86.49 MHz | 97.82 MHz |

The first form's worst path ran from the table's `newest` through the
opened compare's carry chain, the mark and a 16-bit mark vector into
`dropping_r` (9.39 ns, ten LUT levels). In `ac3d26d` the opened flags enter
only at the last gate, and `formal/equiv.sh` proves the two forms equal
(3,660 cells). The first form's place and route was stopped in placement.

When main was last updated, after about 4 hours of routing (router1
14,418 s on grade-8 seed 2 and 14,122 s on grade-7 seed 1, seven jobs side
by side), two jobs had finished. The arcs still to route in the others were
20,147 (grade 8 seed 1), 20,172 (seed 3), 8,138 (seed 4), 17,659 (grade 7
seed 2) and 5,202 (seed 3). The reports of the two finished jobs were made
with the scripts of commit `53a6371` (`flow/full_run.py --report-only`).

| Clock (MHz) | Grade 8, seed 2 | Grade 7, seed 1 | Aim |
|---|---|---|---|
| clk_core | 85.75 | 77.92 (fails) | 80 |
| clk_eth | 122.58 (fails) | 116.25 (fails) | 125 |
| clk_out | 133.96 | 103.62 | 100 |
| clk_ser | 314.17 | 260.89 | 200 |
| rx0 to rx3 | 137.57 to 174.03 | 133.58 to 141.56 | 100 |
| eth_rx_clock | 267.52 | 212.04 | 125 |

Both have 12 of 12 buffers on global networks, no hold violation, their pin
figures reported (the same as run 50's) and their bitstreams packed. On
grade 8 the crossing report passes with 155 groups in 7 kinds (least margin
0.62 ns, a level through `sync_bit`). clk_eth's worst path is again inside
the transmitter (`mac_tx`, from `choose_arp` into `ahead_byte`), the class
of run 46's misses. The worst core path starts at a slice's commit flag.

On grade 7 the crossing report fails five groups, all launched on clk_rx1:
spy 1's Gray address and state (8.25 ns against 8 ns), the rx reset level
seen in eth (9.10 ns), the freeze acknowledges (9.28 ns) and link 1's refuse
flag into core (12.77 ns against 12.5 ns). clk_rx1 reaches its global buffer
through about 5 ns of fabric routing from its divider, which counts as the
source's clock arrival (`doc/clocks.rst`, *Crossing report*), so every
crossing out of rx1 starts late. The core clock fails inside core 5's engine
(the spill count after a spill head entry).

The release rule is not shown for `ac3d26d`. The committed seed 1 and seeds
3 and 4 of grade 8 were not routed to the end, and seed 2 misses clk_eth.

## Run 52: run 51's unrouted jobs routed to the end

`make full CORES=12 SEEDS="1 3 4" FLOORPLAN=1` and `SPEED=7 SEEDS="3"` on
commit `b889008`, whose RTL, constraints, flow and synthesized netlist are
those of run 51 (commit `ac3d26d`; the synthesis stage found its input
stamp unchanged and was skipped). Placement is deterministic: seed 1's
placement file is byte for byte run 51's, and every router line (iteration, arcs and overused wires) of the
four jobs routed again matched run 51's log up to the point where run 51
was stopped (1,113 to 1,233 lines each). Grade-8 seed 2 and grade-7 seed 1 were therefore not routed again,
and their run 51 results stand for this layout. The reports of all six jobs
were made with the scripts of `b889008` (the same as `53a6371`), and the
release rule with `flow/full_run.py --report-only --seeds 1 2 3 4`.
Grade-7 seed 2 was started and stopped after 30 minutes: at its run 51 pace
it could not have finished before main was last updated, and it slowed the
grade-8 jobs.

Router1 took 16,981 s (seed 1), 17,907 s (seed 3) and 13,539 s (seed 4)
on grade 8 and 15,934 s on grade-7 seed 3, with four jobs side by side for
most of the time (run 51's 14,418 s for seed 2 was with seven).

| Clock (MHz) | G8 seed 1 | G8 seed 2 (run 51) | G8 seed 3 | G8 seed 4 | G7 seed 1 (run 51) | G7 seed 3 | Aim |
|---|---|---|---|---|---|---|---|
| clk_core | 91.16 | 85.75 | 82.45 | 91.38 | 77.92 (fails) | 78.35 (fails) | 80 |
| clk_eth | 139.94 | 122.58 (fails) | 133.21 | 110.77 (fails) | 116.25 (fails) | 125.22 | 125 |
| clk_out | 120.44 | 133.96 | 120.19 | 121.60 | 103.62 | 100.69 | 100 |
| clk_ser | 308.55 | 314.17 | 298.15 | 298.69 | 260.89 | 257.47 | 200 |
| rx0 to rx3 | 142.65 to 160.03 | 137.57 to 174.03 | 134.19 to 160.15 | 148.28 to 169.26 | 133.58 to 141.56 | 132.47 to 142.88 | 100 |
| eth_rx_clock | 242.90 | 267.52 | 287.03 | 244.26 | 212.04 | 241.08 | 125 |
| Crossing groups out of limit | 2 (fails) | 0 | 0 | 0 | 5 (fails) | 5 (fails) | 0 |

Every job has 12 of 12 buffers on global networks, no hold violation, its
pin report and a packed bitstream. The crossing report finds 155 groups in
7 kinds and no crossing of unknown kind on every job.

Grade 8, seed 1 (the committed seed) meets every clock (core 91.16 MHz,
eth 139.94) with no hold violation, but its crossing report fails two
groups: the rx reset level seen in eth from clk_rx1 (8.88 ns against 8 ns)
and from clk_rx3 (8.02 ns). Of the 8.88 ns, 5.44 ns is the route from link
1's clock divider (`CDIVX`) to its global buffer; rx0's divider reaches its
buffer in 0.15 ns. The report counts the source's clock arrival from its
root in every crossing (`doc/clocks.rst`, *Crossing report*), so rx1 and
rx3 start every crossing late; on seeds 2 to 4 the same groups pass with
0.34 to 1.81 ns. This is the class of run 51's grade-7 seed 1 failures.
Its worst core path lies in core 3's engine, from a spill head entry to the
load write flag (10.97 ns, 8.41 ns of routing). 

Seed 3 meets every clock (core 82.45 MHz, 0.37 ns of slack; eth 133.21)
with no hold violation and passes all 155 crossing groups (least margin
1.00 ns, the same rx1 reset level). Its worst core path runs from slice
1's commit flag to an enable in decoder 1's output stage (12.13 ns, 10.47
ns of routing).

Seed 4 meets the core clock at 91.38 MHz, where the worst path runs from
core 10's core reset copy through the done handshake of three cores into
the merger's candidate flag (10.94 ns, 8.75 ns of routing), and misses
clk_eth at 110.77 MHz inside the transmitter: `choose_arp` through a LUT
placed at (32, 26), 24 columns and rows from the rest of `mac_tx`, back to
`ahead_byte` and the slot flags (9.03 ns, 7.37 ns of routing), the class of
run 46's and run 51's seed 2 misses.

Grade-7 seed 3 meets clk_eth (125.22 MHz) and every clock but the core
clock, 78.35 MHz, on the merger's `sword` to `unread` path (12.76 ns, 10.22
ns of routing). Its crossing report fails five groups, all launched on
clk_rx1 or clk_rx3: spy 1's Gray address (0.31 ns over), the rx reset level
and the spy wrap flag seen in eth, and links 1 and 3's refuse flags into
core (13.23 and 13.79 ns against 12.5 ns). Here rx1's and rx3's dividers
reach their global buffers through 6.64 and 6.51 ns of routing.

Excerpts of the reports (grade 8, seed 1, `crossings.md`, failing rows;
columns: kind, crossing, from, to, paths, largest delay, bit skew, limit,
margin, result; delays in ns):

```
| level through sync_bit | u_control_port.seen[*].rx_reset_sync | clk_rx1 | clk_eth | 1 | 8.88 |  | 8.00 | -0.88 | FAIL |
| level through sync_bit | u_control_port.seen[*].rx_reset_sync | clk_rx3 | clk_eth | 1 | 8.02 |  | 8.00 | -0.02 | FAIL |
```

and the clock route of link 1's reset flop, from `flow/routed.py`'s clock
walk on the same routed netlist (driver pin, sink pin, ns):

```
('u_link_rx1.divider/CDIVX', '$gbuf$clk_rx1/CLKI', 5.438)
('$gbuf$clk_rx1/CLKO', 'u_control_port.rx[1].domain_reset.rst_TRELLIS_FF_Q/CLK', 0.0)
```

The release rule is not met for the RTL of main. All four grade-8 seeds are
routed and reported, but the committed seed 1 fails its crossing report,
and the rule asks for the committed seed. Seed 3 alone meets every clock and
hold and passes its crossings and packs; with seed 1's two rx reset
groups within their limit the rule would hold. The gate's last line:

```
release rule (seed 1 and one of 2, 3, 4, all four reported): NOT met, seed 1 fails
```

![Placement of run 52, grade 8, seed 1](full-size-grade8-run52.png)

Placement of grade-8 seed 1, one colour per unit (`flow/draw_placement.py`).

## Not run or not met

- The release rule on grade 8 asks for every clock and hold met on the
  committed seed and on at least one of three others, all four reported.
  It is shown only by runs 42 (seeds 1 and 3) and 46 (seeds 1 and 3), whose
  four seeds were all reported, and neither is the RTL of main. Runs 43 and
  47 met every clock on the seeds they routed but left seeds unreported, so
  the rule is not shown for them. Run 44 misses it on its committed seed
  (78.83 MHz). For the RTL of main, runs 51 and 52 route and report all
  four seeds, and the rule is not met: the committed seed 1 meets every
  clock and hold but fails two crossing groups (the rx reset level from
  clk_rx1 and clk_rx3 into eth, 8.88 and 8.02 ns against 8 ns), seeds 2 and
  4 miss clk_eth, and seed 3 meets everything.
- Before run 50 the crossing report measured only `sync_bit` flip-flops.
  The bridges' held data, the refuse flags, the read data back to eth and
  the LUT RAM reads of every earlier run are unchecked, and the spies' arm
  settings had no kind in the clock plan.
- Run 43's seed 2 and grade-7 jobs were not run to the end.
- Run 51's grade-7 seed 2 was not routed to the end, in run 51 or in run 52.
- clk_eth misses on run 46's grade-8 seeds 2 and 4 and has 0.20 ns on run
  47's seed 1, with the Ethernet transmitter spread over much of the upper
  half of the die; the cause is not known.
- The 12-core image routes only with the floorplan (runs 30 and 32 to 43).
  No 12-core job without it finished after commit `e9b80b3` (runs 22 to 27).
  The routed images of runs 13 to 23 very likely had clk_core, clk_eth,
  clk_out and clk_rx0 on fabric routing (run 24).
- The 107 MHz aim for the core clock in context is met by no top-level run
  (best 94.22 MHz, run 46 seed 1).
- 24 cores do not fit (run 1).
- Grade 7 meets no job. The core clock reaches 79.46 MHz at best (run 46
  seed 3, 0.08 ns short). clk_eth misses on every grade-7 job of runs 46
  and 47 (106.84 to 119.79 MHz), with the transmitter spread as on grade 8;
  with the reply store pin of runs 48 and 49 it meets on all three grade-7
  jobs that finished (125.09 to 147.49 MHz), but a crossing FIFO RAM then
  lands far from its decoder and the core clock fails (57.13 to 74.76 MHz).
  On the RTL of main (runs 51 and 52) grade-7 seeds 1 and 3 fail the core
  clock (77.92 and 78.35 MHz) and five crossing groups each, all launched
  on clk_rx1 or clk_rx3, whose dividers reach their global buffers through
  5 to 7 ns of fabric routing (rx0's in 0.15 ns).
- Runs 48 and 49 were not all routed to the end: run 48's grade-7 seed 3,
  and run 49's grade-8 seeds 1 and 2 and grade-7 seeds 2 and 3.
- Until commit `37fdd11`, `make full` made the crossing report and bitstream
  of the committed seed only, so those of other seeds in runs 42 to 44 were
  run by hand with the commands of `flow/full_run.py` (for run 44 with its
  `--report-only` mode).
- No routed run has been simulated at the netlist level.
