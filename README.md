# schedule-clust

schedule-clust is a pixel-hit clustering engine for the input board of a
silicon tracking trigger. It takes 160 million hits a second from four LVDS
detector links, groups them into clusters with a pool of 24 moving-window
clustering cores, computes each cluster's ToT-weighted centroid and sends the
clusters in event order on two LVDS output links. A Gigabit Ethernet port
gives access to registers, counters and spy buffers. It is one image on a
Lattice LFE5U-85F in the CABGA554 package, closed on speed grade 8 and then on
grade 7 with the same pins, rates, latency and margin.

The design is described in `doc/`, starting with `doc/specification.rst`.

| Page | Contents |
|---|---|
| `doc/specification.rst` | the product specification |
| `doc/formats.rst` | every word format and unit interface |
| `doc/core.rst`, `doc/core_rtl.rst` | the clustering core, its cycle rules and its RTL |
| `doc/decoder.rst` | the hit decoder |
| `doc/events.rst`, `doc/event_unit.rst` | events, links, dispatch and the merger, and their RTL |
| `doc/link.rst`, `doc/output.rst` | the input and output links |
| `doc/interface.rst` | ports, control-port protocol, registers, spy buffers |
| `doc/pins.rst`, `doc/clocks.rst` | the pin and bank plan, the clock and reset plan |
| `doc/floorplan.rst` | the floorplan of the full-size runs |
| `doc/budgets.rst` | rates, latency and resource budgets |
| `doc/design_review.rst` | the review table |
| `doc/model.rst`, `doc/testbench.rst` | the reference model and the testbenches |
| `doc/control.rst` | the Ethernet control port |

## Tests

The test command is

    make test

It runs every check of `tests/run_all.py` side by side and ends with a line
`N passed, N failed`. CI calls it through `.ci/run`. The checks are the
model's unit tests, the constraints check, lint, the unit and top-level
testbenches under Icarus (one case of each unit bench also under Verilator),
the event unit's bench, synthesis of the whole design (failing on an inferred
latch) with packing for the device, and the planted faults of
`flow/mutations.tsv`, each of which must be caught.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make full` | synthesis, place and route of seeds 1 to 4 side by side on grade 8 (`SPEED=7` for grade 7, `CORES=8` for a smaller pool, `SEEDS="1 2"`, `FLOORPLAN=1` to fix each core's multipliers, block RAMs and grid carry chain in its own rectangle, with columns 54 to 72 left free in every band (`doc/floorplan.rst`), `ROUTER=router2` for nextpnr's second router and `ROUTER=router2alt` for it with its alternate congestion weights), then for every routed seed the timing of every clock with hold, utilization, a check that every global buffer is on a primary clock network, the routed clock-crossing report of every crossing kind (`flow/crossing_report.py`), the RGMII and output link pin paths (`flow/pin_timing.py`) and the bitstream, and for seed 1 a placement picture and each core's spread over the die (`flow/core_spread.py`). The run summary (`summary_grade<SPEED>*.txt` in `build/full_c<CORES>/pnr`) ends with the release rule. It holds when seeds 1 to 4 of the top level's own pool are all routed and reported, and seed 1 and at least one of seeds 2 to 4 meet every clock and hold, pass their crossings and pack. Any other run reports each seed, says that the rule is not shown and exits with an error (`doc/clocks.rst`, *Crossing report* and *Pin paths*). `REPORT=1` makes only the reports of the seeds already routed |
| `python3 flow/fanin.py NETLIST REGEX REGEX` | the flops named by the second pattern that reach the flops named by the first through logic in a synthesized netlist; exits 1 if any does (it does for the merger's drop flags in the netlist of `90b6fc2`) |
| `make model` | the Murphi models of the event protocol (needs the `rumur` package) |
| `make cases` | regenerates every generated test case from the reference model |

`build/` holds every result and is not committed. Every stage is skipped only
when its inputs' content is unchanged, so a build folder can be reused.

## Status

Figures below come from the runs named with them, on the commits named there.
The test figures are from `.ci/run` on a clean checkout of commit
`5fb9a00` (later commits change only the README and `runs/`): 91 passed, 0 failed, 1 known miss (`hand_clock_pause`), in about
567 s. The RTL of main is that of commit `ac3d26d`. Its 12-core layout
with the floorplan is run 51 (commit `ac3d26d`), whose unfinished jobs run
52 routed to the end on commit `b889008` from the same netlist, with the
same placement and router steps. All four grade-8 seeds are routed and
reported, and **the release rule is not met** (item 3): the committed seed
1 meets every clock (core 91.16 MHz, eth 139.94) with no hold violation and
a packed bitstream, but fails two of its 155 crossing groups, the rx reset
level from clk_rx1 and clk_rx3 into eth (8.88 and 8.02 ns against 8 ns;
the rx1 and rx3 clocks reach their global buffers through about 5 ns of
fabric routing, item 12). Seed 3 meets every clock and hold and passes
every crossing (core 82.45 MHz), and seeds 2 and 4 meet the core clock but
miss clk_eth (122.58 and 110.77 MHz, item 12). Grade-7 seeds 1 and 3 fail
the core clock and five rx1 and rx3 crossing groups each (item 5); grade-7
seed 2 was not routed to the end. Its 2-core layout, run 50 (commit `586ee2f`), meets every clock
on both seeds with every crossing within its limit. The reports of runs 51
and 52 are made by the scripts of commit `b889008` (the flow scripts are
unchanged since `53a6371`) (`make full REPORT=1` with `CORES=12
FLOORPLAN=1`), and no ECO or hand change is applied to any routed image. The crossing figures of runs before 50 cover only the `sync_bit`
flip-flops. The bridges' held data, the refuse flags, the read data back to
eth, the spies' arm settings and the LUT RAM reads were first bounded in run
50. The routed figures of runs 29, 30 and 32 to 47 come from commits
`628aad0`, `c6ef810`, `77ab2f8`, `3ee13ee`, `e948e9f`, `37be785`, `3505e98`,
`9d3cd54`, `5356502`, `68ee786`, `637d7ac`, `2feec28`, `efcc323`, `a96e74b`,
`90b6fc2`, `42f10b9`, `1b48bdf` and `ae9d253`. Runs 48 and 49 (commits
`b4fe41a` and `a968de3`) were taken off main again (item 5).

### Met

| Item | Figure | Run |
|---|---|---|
| Core alone, grade 8 at 107 MHz | 3,450 LUT sites after the grid area cut, 108.21, 110.53, 109.28 and 109.37 MHz on static placer seeds 1 to 4 (3,585 sites and 109.76, 113.31 MHz on seeds 1 and 2 before it); grade 7 seed 1 90.50 MHz, above 80 but not a third above | `runs/core-ooc.md`, *Grid area*, run 7, commit `73cb035` |
| Centroid divider | exact on all 97,583,808 quotients | `rtl/core/check/`, `doc/core_rtl.rst` |
| Split clusters | 1.36 % of whole-module components split with the cycle cap of 512 (0.81 % with 2,048), every part flagged | `runs/model-mix.md` |
| Hit decoder alone, grade 8 and 7 at 107 MHz | after the drain sequencer cut, 128.60, 127.50, 132.38 and 122.76 MHz on grade 8 seeds 1 to 4, and 107.76 to 112.30 MHz on grade 7 seeds 1 to 4 | `runs/decoder-ooc.md`, *Drain sequencer cut*, commit `a2d4246` |
| Event unit with the four decoders, grade 8 at 107 MHz | after the dispatch and merger path cuts, 111.94, 110.38 and 112.59 MHz on seeds 1 to 3 (104.53 to 107.83 MHz before); grade 7 88.46 and 91.35 MHz on seeds 1 and 2 | `runs/event-ooc.md`, commit `1d65782` |
| Control port alone, grade 8 | with the part counter's late reload decode, seeds 1 and 2: clk_eth 199.44 and 206.57 MHz (aim 167), the worst rx clock 191.61 and 175.72 (aim 133), core and out above their aims | `runs/control-ooc.md`, *Part counter reload*, commit `d94ce9d` |
| Control port alone, grade 7, seeds 1 to 3 | clk_eth 176.18, 176.68 and 175.07 MHz (aim 167), the worst rx clock 156.91, 143.68 and 167.14 (aim 133), core and out above their aims | same |
| Output links, grade 8 | alone: out 137 to 142 MHz, ser 331 to 341 MHz | `runs/output-ooc.md` |
| Routed top level with 2 cores, grade 8 | very likely with four clocks on fabric routing (item 3): every clock met on seeds 1 and 2 with no hold violation: core 99.36 and 91.63 MHz (80), out 143.39 and 139.10 (100), ser 269.98 and 280.03 (200), eth 166.44 and 159.41 (125), rx 155.09 to 169.09 (100); 77 crossing groups within their limits; bitstream packed | `runs/full-size-grade8.md`, run 15, commit `0413895` |
| Routed top level with 2 cores, grade 7 | very likely with four clocks on fabric routing (item 3): every clock met on seeds 1 and 2 with no hold violation: core 83.06 and 81.99 MHz (80), out 123.73 and 113.97, ser 226.40 and 246.79, eth 141.22 and 137.46, rx 133.74 to 150.31; crossings pass; bitstream packed | run 16, commit `0413895` |
| 12-core image routed, grade 8, the RTL before the reset and spy mends | run 47, seeds 1 and 2: every clock on a global network and met, no hold violation: core 87.84 and 85.76 MHz (80), out 124.81 and 137.29 (100), eth 128.12 and 132.40 (125), ser 318.88 and 322.27 (200), rx 140.00 to 165.23 (100), eth_rx_clock 309.69 and 292.48 (125); 86 crossing groups pass on each; both bitstreams pack. Seeds 3 and 4 were not run, so the release rule, which asks for all four seeds reported, is not shown for this RTL. clk_eth has only 0.20 ns on seed 1 (item 12) | `runs/full-size-grade8.md`, run 47, commit `ae9d253` |
| 12-core image routed, grade 8, with the merger's event change on its own flag | run 46, seeds 1 to 4: every clock on a global network, no hold violation, 86 crossing groups pass and the bitstream packs on each; seeds 1 and 3 meet every clock (core 94.22 and 89.63 MHz, the best 12-core figures; eth 142.31 and 127.65), seeds 2 and 4 meet the core clock (84.14 and 88.83 MHz) but miss clk_eth (121.48 and 122.38 MHz, item 12). This meets the release rule | `runs/full-size-grade8.md`, run 46, commit `1b48bdf` |
| 12-core image routed, grade 8, with every core data flop on the core reset | run 43, seeds 1, 3 and 4 (seed 2 stopped before routing finished): every clock on a global network and met, no hold violation: core 85.65, 85.83 and 87.97 MHz (80), out 132.61, 125.38 and 120.15 (100), eth 150.78, 142.88 and 160.46 (125), ser 246.12, 293.94 and 282.89 (200), rx 146.74 to 174.83 (100); 86 crossing groups pass on each (run by hand); all three bitstreams pack. Seed 2 was not reported, so the release rule is not shown for this RTL | `runs/full-size-grade8.md`, run 43, commit `a96e74b` (on main again as `f571379`) |
| 12-core image routed, grade 8, every clock met on the committed seed and one other | run 42, seeds 1 and 3 of 4: every clock on a global network and met, no hold violation: core 83.79 and 84.50 MHz (80), out 114.74 and 127.86 (100), eth 143.39 and 150.94 (125), ser 289.35 and 268.02 (200), rx 149.05 to 167.28 (100), eth_rx_clock 311.82 and 315.86 (125); 86 crossing groups pass on both; both bitstreams pack. Seeds 2 and 4 miss the core clock (74.14 and 76.01 MHz, item 3). This is the release rule for the 12-core pool, not for the 24-core product (item 2) | `runs/full-size-grade8.md`, run 42, commit `efcc323` |
| 12-core image routed, grade 8, every clock met on one seed | run 41, seed 2: every clock on a global network and met, no hold violation: core 83.04 MHz (80), out 133.62 (100), eth 164.96 (125), ser 267.74 (200), rx 146.58 to 172.35 (100), eth_rx_clock 272.48 (125); 86 crossing groups pass; bitstream packed. Seed 1, the committed seed, misses the core clock (75.83 MHz, item 3) | `runs/full-size-grade8.md`, run 41, commit `2feec28` |
| 12-core image routed, grade 7, every clock but the core clock, with the reply store pin | run 48, seed 2: every clock on a global network, no hold violation, eth 147.49 MHz (the best grade-7 figure; 106.84 to 119.79 in runs 46 and 47), out 109.23, ser 250.56, rx 129.80 to 143.20 met; clk_core 60.43 not, on link 3's crossing FIFO RAM placed in the channel (item 5); 86 crossing groups pass, bitstream packed. On grade 8 the same floorplan gives eth 162.71 and 177.27 MHz and core 72.80 and 68.77 (not met), so the pin is not on main | `runs/full-size-grade8.md`, run 48, commit `b4fe41a` |
| 12-core image routed, grade 7, every clock but the core clock | run 41, seeds 1 and 2: every clock on a global network, no hold violation, eth 129.22 and 142.90 MHz, out 111.57 and 111.05, ser 276.55 and 279.41, rx 118.54 to 151.58 met; clk_core 67.20 and 65.04 not (item 5); seed 1's 86 crossing groups pass and its bitstream packs | run 41, commit `2feec28` |
| 12-core image routed, grade 8, with every engine-unit net starting at a flop | run 40, seeds 1 to 3: every clock on a global network, no hold violation, out 127.24 to 133.49 MHz, eth 139.90 to 150.60, ser 250.94 to 289.10, rx 136.74 to 178.00 met; clk_core 73.05, 73.22 and 79.31 not, 79.31 the best 12-core figure (item 3); seed 1's 86 crossing groups pass and its bitstream packs | `runs/full-size-grade8.md`, run 40, commit `637d7ac` |
| 12-core image routed, grade 7, with the item count flags | run 39, seed 1: every clock on a global network, no hold violation, eth 135.81 MHz, out 106.07, ser 236.46, rx 128.35 to 144.72 met, every clock but clk_core (63.59, item 5); 86 crossing groups pass, bitstream packed | run 39, commit `68ee786` |
| 12-core image routed, grade 8, with the registered module ready | seed 1: every clock on a global network, no hold violation, out 111.32 MHz, eth 131.77, ser 292.14, rx 147.62 to 166.06 met; clk_core 77.64 not, the best 12-core figure (item 3); 86 crossing groups pass, bitstream packed | `runs/full-size-grade8.md`, run 36, commit `3505e98` |
| 12-core image routed, grade 8, with the first-leftover copies on the core reset | runs 33 to 35, seeds 1 and 2 each, with the floorplan of `doc/floorplan.rst`: every clock on a global network, no hold violation, out 121.85 to 136.11 MHz, eth 135.08 to 170.59, rx 140.37 to 188.86 met, and ser 237.98 to 284.82 on all six jobs; clk_core 62.54 to 73.32 not (item 3); seed 1's crossing groups pass (81 in run 33, 86 once every synchronizer is kept apart) and its bitstream packs | `runs/full-size-grade8.md`, runs 33 to 35, commits `3ee13ee`, `e948e9f`, `37be785` |
| 12-core image of the present RTL routed, grade 8, with the core read register | with the floorplan of `doc/floorplan.rst`, seeds 1 and 2: every clock on a global network, no hold violation, out 126.95 and 124.30 MHz, eth 141.30 and 162.84, rx 130.45 to 187.62 met; ser 208.86 met and 192.12 not; clk_core 62.96 and 64.50 not (item 3); seed 1's 81 crossing groups pass and its bitstream packs | `runs/full-size-grade8.md`, run 32, commit `77ab2f8` |
| 12-core image routed, grade 7, with the late reload decode | seed 1: every clock on a global network, no hold violation, eth 127.71 MHz, out 102.52, ser 209.56, rx 120.67 to 146.37 met, every clock but clk_core (58.09, item 5); 86 crossing groups pass, bitstream packed | `runs/full-size-grade8.md`, run 37, commit `9d3cd54` |
| 12-core image routed, grade 7, with the synchronizers kept apart | runs 34 and 35, seed 1: every clock on a global network, no hold violation, out 108.98 and 110.06 MHz, ser 217.96 and 236.02, rx 121.79 to 155.28 met; clk_core 57.22 and 57.76 and clk_eth 116.04 and 121.39 not (item 5); 86 crossing groups pass, bitstream packed | runs 34 and 35, commits `e948e9f` and `37be785` |
| 12-core image of the present RTL routed, grade 7 | same floorplan, seed 1: every clock on a global network, no hold violation, out 108.11 MHz, ser 202.06, rx 119.05 to 158.18 met; clk_core 60.65 and clk_eth 113.35 not (item 5); 81 crossing groups pass, bitstream packed | run 32, commit `77ab2f8` |
| 12-core image routed, grade 8, before the core read register | with the floorplan that fixes each core's blocks and grid chain, seeds 1 and 3: every clock on a global network, no hold violation, out 106.85 and 107.50 MHz, eth 127.45 and 127.84, rx 146.26 to 189.86 met; ser 229.57 met and 183.86 not; clk_core 60.38 and 60.56 not (item 3); seed 1's 81 crossing groups pass and its bitstream packs | `runs/full-size-grade8.md`, run 30, commit `c6ef810` |
| 10-core image of the present RTL routed, grade 8 | not the product's pool; every clock on a global network and met on seeds 1 and 2, no hold violation: core 82.14 and 87.09 MHz, out 135.70 and 131.77, ser 252.72 and 262.47, eth 163.40 and 153.33, rx 144.99 to 175.38; 81 crossing groups pass; bitstream packed | run 29, commit `628aad0` |
| 12-core image placed and routed, grade 8 | very likely with four clocks on fabric routing (item 3), seed 1 routed: no hold violation, every clock but clk_core met (core 76.91 MHz against 80), crossings pass, bitstream packed | run 18, commit `0413895` |
| 12-core image placed and routed, grade 7 | with four clocks on fabric routing (item 3), seed 1 routed: no hold violation, rx, out and ser met, crossings pass, bitstream packed; core and eth not met (item 5) | run 20, commit `8214504` |
| Pins | every port with its pin and I/O standard, checked against the package database | `doc/pins.rst`, `flow/check_constraints.py` |
| Event rules | checked with rumur before the RTL with the limits of 2 and the reference event; `dispatch.m` and `merger.m` brought to the RTL of commit `f95611e` and all four models rerun without an error, the slowest in 239 s, and `formal/mutants.py` catches each of its eight planted faults; the RTL follows `doc/events.rst`, including review rows A3 to A5, and passes 24 unit cases and the strict top-level cases of those rules | `runs/ordering-model.md`, *Rerun of the cycle models*, `tb/event/`, `doc/testbench.rst` |
| Top-level cases at the pins | 57 cases: clean and malformed traffic, clock and framing loss, bit slips, stalls, a silent link at full rate, a reset of each domain alone, rejoin, upset headers, skipped events, skew limit, silence timeout, restarts, reserve core, capped modules at a loss, and the control port's requests, time-out, eth reset, PHY reset, cluster spy and its switch between links, the lock offset, the error counters at non-zero counts, every counter and level at its pins, and the pool's fewest idle cores at a known count and after a reset, an event opening as the output side's drain ends after a core or out reset (`hand_reset_core_restart`, `hand_reset_out_skipped`), the out counters against the words at the pins across a core, out and ser reset (`control_counters_*_reset`), and the spy status crossing with a bench model of a late first stage (`control_spy_status_crossing`, passing on seeds 1, 2, 5, 6, 7 and 10 to 12) | `make test` |
| 12-core image of main's RTL routed on all four grade-8 seeds, every clock met on two | runs 51 and 52, seeds 1 to 4 all routed and reported: 12 of 12 buffers on globals, no hold violation and a packed bitstream on each; seeds 1 and 3 meet every clock (core 91.16 and 82.45 MHz, eth 139.94 and 133.21, out 120.44 and 120.19, ser 308.55 and 298.15, rx 134.19 to 160.15); seeds 2 and 4 meet every clock but clk_eth (core 85.75 and 91.38 MHz). The release rule is not met, because seed 1 fails two crossing groups (item 3) | `runs/full-size-grade8.md`, runs 51 and 52, commits `ac3d26d` and `b889008` |
| Every clock crossing bounded in the routed delays, 12 cores, grade 8 | runs 51 and 52, seeds 2, 3 and 4: 155 groups in 7 kinds within their limits, no crossing of unknown kind, least margin 0.62, 1.00 and 0.34 ns, each a level launched on clk_rx1 into eth (the spy's freeze acknowledge on seed 2, the rx reset level on seeds 3 and 4). Seed 1 finds no crossing of unknown kind but fails two groups (item 3) | same |
| Every clock crossing bounded in the routed delays, 2 cores | run 50, seeds 1 and 2: `flow/crossing_report.py` finds every crossing in the routed netlist and sorts it into the clock plan's kinds: 27 Gray pointers, 108 levels through `sync_bit`, the bridges' held data, refuse flags and read data, the spies' arm settings, 7 LUT RAM reads and 26 dual-clock block RAMs, all within their limits (least margin 0.40 ns, a ser pointer's skew on seed 2); no crossing of unknown kind; the 2-core image meets every clock on both seeds | `runs/full-size-grade8.md`, run 50, commit `586ee2f` |
| Interface timing budgets | RGMII receive and transmit (`doc/budgets.rst`, *Control port timing*) and the output links (`doc/output.rst`, *Output timing budget*) from the pin figures of run 50, each assumed figure marked; the receive capture passes each data pin through a DELAYG in `SCLK_CENTERED` mode | run 50, commit `586ee2f` |
| Full rate at the pins, 300 events, 12 cores | 160.4 M hits/s in, every check of the run met (every output word equal to the model), largest latency 8.19 us (bar 50 us), crossing FIFO peak 98 of 512, no drop; sustained up to 177.4 M hits/s; both spacings rerun with the same figures on commit `3f70057`, and on `637d7ac`, which frees a slot a cycle later, with the largest latency 8.20 us at the rated rate and a crossing FIFO peak of 423 of 512 at 177.4 M hits/s, on `efcc323` with 8.22 us and a peak of 375, and on `90b6fc2` (the RTL of run 44) with the same figures; on `42f10b9` (run 45) 8.23 us and a peak of 459 of 512 at 177.4 M hits/s, and on `ae9d253` (the RTL of main) 8.23 us at the rated rate and 8.45 us with a peak of 408 of 512 at 177.4 M hits/s | `runs/full-rate.md`, *Queue budget and early start*, commit `2ff087b`, *Rerun on 3f70057*, *Rerun on 637d7ac*, *Rerun on efcc323*, *Rerun on 90b6fc2* and *Rerun on 42f10b9 and ae9d253* |
| Four-state run | no unknown control level after any reset in `smoke` (Icarus, in `make test`) | `make four-state`, `doc/testbench.rst` |
| Line coverage | 97.4 % of RTL lines (3,929 of 4,035) over the 42 top cases (bar 90 %) | `make coverage` on commit `104e53b`, `doc/testbench.rst` |
| Netlist smoke test | `top smoke` passes on the synthesized 2-core netlist with our own cell models, and on the 12-core netlist (run by hand, 28 minutes) | `make netlist-smoke` on commit `094fd2c`; `CORES=12 tb/netlist/run_smoke.sh` on commit `69f66f6`; `doc/testbench.rst` |

### Open

These are the known issues, each with its reason.

1. **The pool's margin is not met.** The requirements ask for 192 M hits/s of
   capacity, 20 % over the rated rate. The dispatch's queue budget is now
   derived from the cycle cap of 512 (two modules of up to 62 hits may share
   a core), and an idle core starts a module once its first hit is in the
   slot. With both, the pool is taken 5.04 core cycles a hit at the rated
   rate (5.51 before), and the design sustains 177.4 M hits/s, 10.9 % over
   the rated rate, against 163.7 M hits/s before (`runs/full-rate.md`,
   *Queue budget and early start*, commit `2ff087b`). The gate is missed by
   7.6 %. Above 177 M hits/s the stimulus itself runs a link out of the skew
   limit, and at 181.6 M hits/s, the most the mix offers at the pins, words
   are dropped. The rerun on commit `3f70057` gave the same figures. Neither
   change has been timed in a routed image (review rows A1 and A2 of
   `doc/design_review.rst`).
2. **24 cores do not fit, and 12 is the pool.** A core places as 3,450 LUT
   sites with its centroid unit (`runs/core-ooc.md`, *Grid area*), against about 1,550 in the requirements'
   estimate. The 12-core image with the control port packs at 82 % of the
   logic cells (69,025 of 83,640 in run 23, commit `563b5e8`), and at 83 %
   (70,188) with the dispatch's registered fit and budget vectors, the reset
   copies and the control port's block RAM registers (run 27, commit
   `53c9bfa`). The cores take 61 % of the LUT sites
   (`runs/full-size-grade8.md`, *Where the logic goes*).
3. **The release rule is not met for the RTL of main, the 12-core pool
   meets grade 8 with a small margin, and the image routes only with a
   floorplan.** Main's RTL is that of commit `ac3d26d`, laid out once in
   runs 51 and 52 with all four grade-8 seeds routed and reported. The
   committed seed 1 meets every clock (core 91.16 MHz, eth 139.94) and hold
   and packs, but its crossing report fails two groups: the rx reset level
   that eth reads from clk_rx1 (8.88 ns against the 8 ns eth period) and
   from clk_rx3 (8.02 ns). Of the 8.88 ns, 5.44 ns is the route from link
   1's clock divider to its global buffer, which the report counts as the
   source's clock arrival (`doc/clocks.rst`, *Crossing report*); rx0's
   divider reaches its buffer in 0.15 ns. Seed 3 meets every clock (core
   82.45 MHz) and passes every crossing, and seeds 2 and 4 miss clk_eth
   (122.58 and 110.77 MHz, item 12). The rule asks for the committed seed,
   so it is not met. Run 46 (commit `1b48bdf`) is the last image that meets
   it, on seeds 1 and 3, before the crossing report covered every kind. The history follows. Run 24 found that nextpnr had left
   clk_core, clk_eth, clk_out and clk_rx0 off the global network in every run
   with the control port, so the routed figures of runs 13 to 23 (run 18's
   76.91 MHz among them) are very likely not those of a clock tree. The I/O
   clocks now have DCCAs of their own (commit `dca169a`, `doc/clocks.rst`,
   *Global clocks*), `flow/full_run.py` fails a seed that leaves a buffer off
   a network, and the core reset has a copy per core, decoder and event unit
   (commit `a8968d2`). Without a floorplan no 12-core job of the present RTL
   finished routing (runs 25 to 27: router1 crawls at 35,000 to 66,000 arcs
   left after about 2 hours; router2 diverges after iteration 8, and with
   its alternate weights it falls by a few hundred overused wires an
   iteration, 25,319 left at iteration 109, run 29). Run 28 shows why: the
   static placer spreads each core over much of the die, packs the grids'
   tiles full (7.4 LUTs of 8), and router1's slow tail is the grids' LUT
   inputs, reproduced with one core in a dense box. The floorplan of commit
   `c6ef810` fixes each core's blocks and its grid's main chain in a
   rectangle; with it 10 cores route in half the time and 12 cores routed on
   grade 8, seeds 1 and 3, with every clock on a global and no hold
   violation (run 30). clk_core reaches only 60.38 and 60.56 MHz against 80:
   the worst paths are 10.7 to 14.2 ns of routing across the die, one from a
   grid phase flip-flop that the floorplan leaves free, one through a core
   engine that spills out of its rectangle. On seed 3 clk_ser also misses
   (183.86 MHz). Run 32 (commit `77ab2f8`) adds a channel in the top band
   and the core read register: clk_core reaches 62.96 and 64.50 MHz on
   grade 8, the best figures so far, and clk_ser misses on seed 2 (192.12
   MHz). In all three jobs of run 32 the worst core path starts at a grid's
   first-leftover copy placed across the die. Each of those copies has a
   reset net of its own, and every flip-flop of a logic tile shares one, so
   the legaliser can put it only in a tile free of other flops, which at 83 %
   fill lies far away (29 of 48 copies more than 15 tiles from their grid).
   Fixing the copies in the floorplan failed twice, once in routing and once
   in nextpnr's refinement (run 31). In run 33 (commit `3ee13ee`) the copies
   take the core reset and a LUT gates their data input, and they stay with
   their grids (6 of 48 more than 15 tiles from their loads). clk_core
   reaches 73.32 and 66.28 MHz on grade 8, the best figure so far, and every
   other grade-8 clock meets on both seeds. Runs 34 and 35 (commits
   `e948e9f`, `37be785`) give 62.54 to 72.09 MHz. In all of their jobs but
   one the worst core path is a loop out of a core engine and back: from the
   phase register through `module_end` to the start test, whose LUT sits
   beside the core's slot and done-queue flops, which the placer pulls 30 to
   45 rows toward the dispatch bus, and back into the engine's resets (13.6
   to 17.5 ns, 11.3 to 15.2 ns of routing). Commit `3505e98` takes the start
   test's input from a flop set from the next slot and queue state, checked
   against the slot flops in every simulated cycle and in lockstep with the
   previous core (`runs/core-ooc.md`, *Registered module ready*). Run 36
   (grade 8, seed 1 only) reaches 77.64 MHz, 0.38 ns short, still on the same
   loop, because the new flop is placed beside the slot flops it is formed
   from. Runs 38 and 39 (commits `5356502` and `68ee786`) give the engine the
   next module's hit count and slot from flops and keep the item count's
   compares as flops. The loop then ran out to the unit's flops, which sit
   near the dispatch bus 30 to 50 tiles from the engine (66.19 to 74.68 MHz on
   grade 8). Commit `637d7ac` makes every net between a core's engine and its
   unit start at a flop: the unit takes the module's end, T and cap flag a
   cycle late (so a slot is freed a cycle later) and its start flag from a
   second ready flop (`runs/core-ooc.md`, *Engine and unit apart*). In run 40
   the start loop is gone from all four jobs, and the core clock reaches
   73.05, 73.22 and 79.31 MHz on grade 8 seeds 1 to 3, 79.31 MHz the best
   figure so far, 0.11 ns short. The worst core path of every job of run 40
   is now decoder 0's output, from a LIFO or FIFO prefetch slot through the
   merge of the two heads into the output buffer, with a long hop at each end
   (12.61 to 14.49 ns, 10.23 to 11.74 ns of routing). A register in front of
   the output buffer is the next step, not tried. Run 41 (commit `2feec28`,
   the same core) meets every clock on grade 8 seed 2, the core clock at
   83.04 MHz, with no hold violation, crossings passing and the bitstream
   packed. Seeds 3 and 4 give 75.84 and 71.51 MHz, limited by decoder 0's
   output. On seed 1, the committed seed, it gives 75.83 MHz, where the worst
   path is the done handshake, from the merger's grant through one core's
   done queue into another core's `module_ready`. Leaving the handshake out
   of that flop costs the 177.4 M hits/s run and was not kept
   (`runs/full-rate.md`). Run 42 (commit `efcc323`) makes each core's done
   ready a flop set a cycle ahead, puts an entry register in front of the
   decoder's output buffer, works out a header's block count in the slice,
   registers the slot-free flags before the control port's count, and
   clears the decoder's data registers so that they share logic tiles with
   its other flip-flops (every flip-flop of a tile shares one LSR net, and
   in run 41 the legaliser had left 96 to 158 of decoder 0's cells far from
   all their neighbours). Grade 8 seeds 1 and 3 then meet every clock (core
   83.79 and 84.50 MHz) with crossings passing and bitstreams packed, which
   is the release rule. Seeds 2 and 4 miss at 74.14 and 76.01 MHz, where a
   decoder's input or output stage is placed 60 columns from the rest of
   the decoder. The margin is 0.57 ns on the committed seed. A seventh
   engine cycle for the event table's pick was tried and not kept, because
   it fails the 177.4 M hits/s run (`runs/full-rate.md`, *An engine load
   cycle, not kept*). Giving every core data flop the core reset (commit
   `a96e74b`) was placed in run 43. Its grade 8 seeds 1, 3 and 4 meet every
   clock (core 85.65, 85.83 and 87.97 MHz, the best figures so far), with
   crossings passing and bitstreams packed, and it is on main again (commit
   `f571379`), though with seed 2 unreported the release rule is not shown
   for it. In all three the worst core path is
   the control port's module-cycle statistic. Run 44 (commit `90b6fc2`) puts
   that statistic through a register beside each core and one per band of
   four, writes the decoder's drain-state clears as logic and gives each
   output link its own reset synchronizers. Seeds 2 and 4 then meet every
   grade-8 clock (84.74 and 85.84 MHz) and pass their crossings and pack, but
   the committed seed 1 misses at 78.83 MHz (seed 3 at 76.55) on a path inside the event
   merger, from link 0's drop flag to link 1's `closed_ok` (12.69 ns, 10.31 ns
   of routing across 58 columns of the bottom rows), the path noted in run
   39. So the release rule is not met by run 44, and its three changes were
   taken off main again (commit `a7a8436`). Run 45 added three cuts
   (decoder buffer flags as logic, a return register in the dispatch,
   `module_ready` a cycle after a slot's ready bit), and run 46 (commit
   `1b48bdf`) takes the merger's event change from the link's own `moving`
   flag, which removes the drop-flag path (`flow/fanin.py` finds it in run
   44's netlist and not in this one). Run 46 meets the core clock on all four
   grade-8 seeds (84.14 to 94.22 MHz, 94.22 the best 12-core figure) and
   every clock on seeds 1 and 3, so it meets the release rule, while seeds 2
   and 4 miss clk_eth (item 12). Run 47 (commit `ae9d253`) adds the event
   table's registered pick flags for grade 7 (item 5) and meets every
   grade-8 clock on both its seeds, so its RTL is on main. The worst core
   paths are now spread over decoders, the merger, the dispatch's done
   handshake and the core engines (10.61 to 11.89 ns). The 12-core image
   packs at 85 % of the logic cells.
4. **The core clock misses its 107 MHz aim in context.** With 2 cores it meets
   80 MHz on both seeds of grade 8, at 99.36 and 91.63 MHz (run 15, commit
   `0413895`). The worst paths were a decoder's output-stage reset and the
   merger's `load_valid` into the control port's core-domain counter enables
   (both now end at the port's input register), and the merger's `sword` into
   its `unread` flag, 8 to 11 ns of routing each. clk_eth reaches 166.44 and
   159.41 MHz in context against its 167 MHz aim, and 129.40 MHz with 12 cores.
   These runs had four clocks on fabric routing (item 3).
5. **Grade 7.** The 12-core image routed on grade 7 in runs 32 to 35, one
   seed each: every clock on a global, no hold violation, crossings pass,
   bitstream packed, out and rx met, but clk_core reaches only 57.22 to 60.65
   MHz against 80 (item 3's paths) and clk_eth 113.35 to 121.39 MHz against
   125. The eth misses were the transmitter's part counter (runs 32 and 33),
   then its new reload register (runs 34 and 35). Commit `d94ce9d` decodes
   that register a cycle late, and the port alone then meets every aim on
   grade 7 seeds 1 to 3 (eth 175.07 to 176.68 MHz). In run 37 (commit
   `9d3cd54`, seed 1) clk_eth meets at 127.71 MHz and every grade-7 clock but
   the core clock (58.09 MHz) meets, and again in run 39 (core 63.59 MHz).
   The core clock reaches 65.35 MHz in run 38 and 69.03 MHz in run 40, the
   best grade-7 figure, where clk_eth misses again (121.85 MHz, the
   transmitter spread over 37 columns), and clk_ser missed once in run 38
   (191.98 MHz) from the shared ser reset to a link's reset flop. With two
   reset flops per link (commit `2feec28`, run 41) every grade-7 clock but
   the core clock meets on seeds 1 and 2 (core 67.20 and 65.04 MHz, limited
   by the done handshake of item 3). In run 42 (commit `efcc323`) the core
   clock reaches 73.38 and 72.27 MHz on grade 7, the best figures so far,
   but one output link's reset or phase FIFO synchronizer is placed on the
   far side of the die: clk_ser misses on both seeds (195.35 and 146.48
   MHz), clk_out on seed 1 (94.17 MHz), and seed 1's crossing report fails
   that group (7.66 ns against 5 ns). In run 44, with each
   output link's own reset synchronizers, every grade-7 clock but the core
   clock meets on all four seeds and all four crossing reports pass, while
   the core clock reaches 61.02 to 76.06 MHz, limited by the event merger's
   path of item 3 on three seeds and the dispatch bus into a core's
   `module_ready` on the fourth. Run 45 (commit `42f10b9`, a branch off run
   44 with three more cuts, grade 7 seeds 1 and 2) reaches 75.57 and 76.76
   MHz, the best grade-7 core figure, both limited by the event table's pick
   from a slice head. Seed 1 meets every other clock, but on seed 2 a link's
   phase FIFO synchronizer was again placed across the die (clk_ser 164.47
   MHz) and the eth transmitter spread (clk_eth 100.73 MHz). Run 46's grade-7
   seeds 2 and 4 give 71.20 and 74.84 MHz on the table's pick, with clk_eth
   114.64 and 113.10 MHz and, on seed 4, clk_ser 185.60 MHz. Seed 3 gives 79.46 MHz, the best
   grade-7 core figure, 0.08 ns short, inside a core engine spread over 41
   rows, with clk_eth 106.84 MHz, and seed 1 gives 77.80 MHz inside the
   merger, with clk_eth 119.79 MHz; crossings pass and bitstreams pack on
   all four. Run 47 (commit `ae9d253`, the RTL of
   main) removes the table's pick path, but its grade-7 seed 2 gives 67.19
   MHz on decoder 0's output stage, through a LUT placed 50 columns from the
   decoder, and clk_eth 109.88 MHz; its seed 1 did not finish. clk_eth
   missed on every grade-7 job of runs 46 and 47 (item 12). With the reply
   store fixed below the RGMII pins (runs 48 and 49, not on main) clk_eth
   meets on every grade-7 job that finished (147.49, 132.31 and 125.09 MHz),
   but a link's crossing FIFO RAM is placed 30 to 40 columns from its decoder
   and the core clock fails (60.43, 57.13 and 74.76 MHz). Run 49 adds four
   path changes (engine take, merger free word, decoder merge choice,
   crossing FIFO read pointer), all proven or checked equal; on its grade-7
   seed 1 the engine's head paths end at 11.90 ns, and its other seeds had
   not finished routing when main was last updated. Run 51's grade-7 seed 1
   (commit `ac3d26d`, the RTL of main) gives core 77.92 and eth 116.25 MHz
   and fails five crossing groups launched on clk_rx1, whose clock reaches
   its global buffer through about 5 ns of fabric routing (largest 12.77 ns
   against 12.5 for link 1's refuse flag into core). Run 52's grade-7 seed 3
   (same layout) gives core 78.35 MHz on the merger's `sword` to `unread`
   path, meets every other clock (eth 125.22 MHz) and fails five crossing
   groups launched on clk_rx1 or clk_rx3, whose dividers reach their global
   buffers through 6.64 and 6.51 ns of routing there (links 1 and 3's
   refuse flags into core 13.23 and 13.79 ns against 12.5). clk_ser missed in run 33 (126.89 MHz) because yosys had
   merged the two links' reset flops, and meets since they are kept apart
   (217.96 and 236.02 MHz). The 10-core image met every clock on grade 7 but the
   core clock without the floorplan (72.35 MHz), and the 2-core top level
   meets every clock on grade 7 (run 16). The review finds no room in the
   12-core pool for a slower core (row A2).
6. **Control port.** Every counter and level of the register map has its
   source, and the top cases read all of them at the pins. `LINK_STATUS`
   [3:1] now reports the receiver's lock offset (`top/control_lock_offset`),
   the `LIMITS` default is read, and four cases drive the error counters to
   known non-zero counts. `FIFO_DROPS` after a core reset depends on
   synchronizer timing and is not compared, and `CORE_BUSY` is still
   compared only at zero (`doc/testbench.rst`). With the transmitter's
   part counter reloaded from a register decoded a cycle late (commit
   `d94ce9d`), the port alone meets every aim on grade 7 seeds 1 to 3 and
   grade 8 seeds 1 and 2 (`runs/control-ooc.md`, *Part counter reload*). The
   eth figure moves by up to 34 MHz between runs of nearly the same source. Three
   receive MAC cuts let a value settle a cycle late, which is safe because a
   frame under 64 bytes fails the size check first. No boundary-frame case
   covers it. The port took 5,852 LUT sites against about 2,500 in the
   estimate before this change. The elastic FIFO's flush at an eth reset has
   a case in the unit bench, which fails on a read side that keeps its
   pointer through the reset. A read side that hands over a byte while
   blocked passed in all four forms that we tried, because the MAC is held in
   the same eth reset for every cycle of the block but the last, and nothing
   can be queued in that cycle. We count it as equivalent.
7. **Control port at the top level.** Top cases drive the time-out of a
   stopped receive clock, the eth reset (also cutting an incoming frame), the
   `PHY_RESET` request, the cluster spy and its switch to the other link
   while words flow (`doc/testbench.rst`, control port cases).
   `top/control_phy_reset` times the power-on pulse of `eth_phy_rst_n` in
   full but the pulse of a `PHY_RESET` request only for its first 100 us,
   because each 10 ms costs about four minutes of Verilator.
8. **Link-loss closure at the output.** The core's cycle cap is down from
   2,048 to 512 cycles. When the event's own last module is the capped one,
   its trailer leaves within 19.97 us of a loss by the sum in
   `doc/budgets.rst` (*Link-loss closure*), and `hand_cap_clock_loss`
   measures 13.1 us on commit `593f8ec` (16.3 us before the queue budget
   and early start). The sum's output term, 0.13 us from the merger's
   block-list command to the first cluster bit at the pins, is derived stage
   by stage (`doc/budgets.rst`, *Output pipeline*), and a probe measures 115
   ns for it in `hand_cap_clock_loss`. Not met: when four capped 256-hit modules end together
   the sum gives (512 + 869) x 12.5 ns + 5.33 us = 22.6 us. Meeting it needs
   a cap of at most 304 cycles, which would stop several percent of the
   mix's modules (2.97 % at 384 and 10.19 % at 256) and split their clusters.
   At 512, 0.86 % are stopped and 1.36 % of the components are split against
   0.81 %. `hand_clock_pause` measures 22.7 us on commit `593f8ec` (24.5 us on
   `dadd592`, 27.3 us with the cap of 2,048 and 21.9 us with 256). Its last trailer belongs to an event that opened
   without link 0 and waits for link 1's sender, which sends its last word of
   it 15.7 us after the stop. The case stays a known miss in
   `tests/known_misses.txt` (review row A6).
9. **Review faults pending.** Row A1 (the capacity count) is fixed in part
   (item 1), and row A2 (no grade-7 room) has no fix in the RTL. Rows A3 to
   A5 are fixed and covered by top cases, and A6 is fixed in part (item 8).
10. **Nothing merging.** An input with nothing merging, each hit a cluster of
    its own, costs 9.92 core cycles per hit with the cycle cap of 512 (11.24
    with 2,048). At the rated 160 M hits/s the 12-core pool is overloaded and
    the crossing FIFOs drop words 36 us after the first event. It passes every
    check up to 91.8 M hits/s (all 501,998 words equal to the model, largest
    latency 28.85 us), and the merger no longer offers a command to a full
    FIFO. With `CORES` set to 24 in a copy of the tree (which does not fit
    the device) it passes at the rated rate, with the output links 99.9 %
    busy in their busiest 10 us (`runs/full-rate.md`, *Nothing merging on
    a192bd3*).
11. **Decoder input rate.** A 256-hit module followed by four or more
    near-empty ones, repeated, is taken at about 0.51 words per cycle, slower
    than a link delivers (`doc/decoder_rtl.rst`). Since the output entry
    register (commit `bb08ff2`) a run of empty modules leaves at one module
    every five cycles instead of four. With a header and a trailer word each
    that is 0.4 words per cycle, below the link's 0.5. A throwaway bench
    measured it, and the model's mix is not slowed (`doc/decoder_rtl.rst`,
    *Throughput*).
12. **Weaknesses found and left.** clk_eth misses on run 46's grade-8 seeds
    2 and 4 (by 0.17 and 0.23 ns) and on main's seeds 2 and 4 (122.58 and
    110.77 MHz, runs 51 and 52), and passes with 0.20 ns on run 47's seed 1.
    On seed 4 of run 52 the path runs from `choose_arp` through a LUT placed
    24 columns and 24 rows from the rest of `mac_tx` back to its slot flags.
    The cause is the transmitter's reply store, which the placer puts on the
    block RAM row at y 46 beside the executor while the rest of the
    transmitter lies along the top rows, so one state decode LUT drives 28
    loads over 44 rows. Fixing the store on row 22 below the RGMII pins (run
    48) lifts clk_eth to 162.71 and 177.27 MHz on grade 8 and 147.49 on grade
    7, but link 3's crossing FIFO RAM then lands in the channel and the core
    clock fails on every job, so main keeps run 47's floorplan
    (`runs/full-size-grade8.md`, runs 46 and 48). The clocks of links 1 and 3 reach
    their global buffers from their dividers through 5.21 to 6.64 ns of
    fabric routing on the two jobs of run 52 where it was measured (grade-8
    seed 1 and grade-7 seed 3; rx0 0.15 ns), and every crossing launched on
    them starts that much later. That fails seed 1's two rx reset groups and
    grade 7's rx1 and rx3 groups. Why the router takes those two clocks
    through the fabric was not found. A crossing FIFO lets words written during a
    read-side reset of three cycles or less through (every reset in the design
    lasts at least eight). In the event merger one register can be written
    twice in a cycle in a combination that the cases never reach. The output
    bench catches a stuck priority bit and a free-FIFO room check that ignores
    the held return only through internal probes (`doc/output.rst`). The
    Murphi models still leave out the cores' done queue (a version of
    `dispatch.m` with it passed in 266 s, too close to the five-minute limit
    to keep), hits on the dispatch buses and the merger's unread blocks, and
    `merger.m` runs a one-entry command FIFO. With a skew
    limit of 2, a link with no data for two events in a row loses sync unless
    its header arrives before another link opens the second. A lost trailer
    word flags its event although its hits are whole. Only a slip of exactly
    one bit time can be predicted by the model. The netlist smoke test covers
    only the `smoke` case, in CI with a 2-core pool; the 12-core netlist was
    run once by hand. The perf bench's stall monitor
    (`MONITOR=1`) reads internal names and is not built by default. In the
    full-rate run the merger's command FIFOs now reach 16 of their 16 entries
    (no write is offered while full), against 5 in `runs/full-rate.md` on an
    older commit. The dispatch's registered fit and budget vectors cost about
    690 LUT sites at 12 cores (`runs/event-ooc.md`). `POOL_STATUS` [12:8],
    the fewest idle cores, read 0 after every reset, because the idle count
    passes two registers and the mark took the level for only two cycles.
    `top/control_pool_reset` found it and passes since the mark takes three;
    `top/control_pool_mark` checks the mark at 8 and 5 with 4 and 7 modules
    in flight. Neither covers two modules queued on one core, and the free
    slot mark is checked only at the full count. While a forwarded clock is
    stopped, `LINK_STATUS` keeps showing the old lock and offset until the
    receiver's hold arrives. The core domain now leaves reset one cycle later
    than before, through the reset copies (item 3). The allocation of the
    primary clock networks rests on the order in which nextpnr serves its
    buffers, which `flow/full_run.py` checks in every log. Three worst paths
    of single jobs were not fixed: in run 39 seed 1 the event merger's path
    from one link's drop flag through the free-port arbitration into the
    other link's list-head enable (73.72 MHz), in run 39 seed 2 both links'
    ser reset flops placed in one tile at the far side of the die from link 1
    (clk_ser 164.20 MHz, cause not found), and in run 41 seed 1 the done
    handshake into another core's `module_ready` (75.83 MHz). Since commit
    `637d7ac` a core's slot is freed a cycle later, and its lockstep run
    against an older core (`LATE_END=1 tb/core_lockstep.sh`) allows its free
    and idle flags to rise a cycle late.
    Under Verilator with random initial values, `smoke` stops at 2,020 ns
    on RTL assertions with seeds 3, 4 and 8 (`hit_decoder_output`, a tagged
    push in a withdraw cycle, and `event_dispatch`, a block count that
    differs from its item), and with seed 9 a frame that no request asked
    for leaves on the RGMII transmit pins, in `smoke` and `control_requests`
    alike. CI runs seed 1, where neither shows. 2,020 ns is about the first
    edge of the PLL clocks, which the PLL model holds until lock. A likely
    cause, not confirmed, is that a flop whose asynchronous reset is high
    from time 0 sees no edge in the simulator, keeps its random start value
    until its first clock edge, and the assertions sample it there. The
    Murphi model `merger.m` has not been brought to the merger's drop mark
    taken from the links' own drop flag. The bench model of a late first
    stage covers the state and address synchronizers of spy 0 only. The
    crossing and pin reports run in `make full` and not in CI, and their
    checks were seen to fail on edited netlists and limits by hand.
13. **Resource estimates.** The requirements' per-unit LUT figures are
    estimates. The event unit takes about 10,500 logic cells at 12 cores
    against 4,000 for the distributor and merger, and a core 3,450 against
    1,550.

Packages: every tool is used where it is installed on the machine (yosys,
nextpnr-ecp5, ecppack, Icarus Verilog, Verilator, Python 3 with its standard
library). `make model` needs Debian's `rumur`.
