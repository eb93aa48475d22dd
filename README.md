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
| `make full` | synthesis, place and route of seeds 1 to 4 side by side on grade 8 (`SPEED=7` for grade 7, `CORES=8` for a smaller pool, `SEEDS="1 2"`), timing of every clock with hold, utilization, the routed clock-crossing report, a placement picture and the bitstream, in `build/full_c<CORES>` |
| `make model` | the Murphi models of the event protocol (needs the `rumur` package) |
| `make cases` | regenerates every generated test case from the reference model |

`build/` holds every result and is not committed. Every stage is skipped only
when its inputs' content is unchanged, so a build folder can be reused.

## Status

Figures below come from the runs named with them, on the commits named there.
The test figures are from `make test` on a clean checkout of commit
`0d31c01`: 62 passed, 0 failed, one known miss, in 16 minutes.

### Met

| Item | Figure | Run |
|---|---|---|
| Pool capacity on the model's mix | 4.97 cycles per hit, 12 cores at 80 MHz give 193 M hits/s (gate 192) | `runs/model-mix.md`, commit `970223a` |
| Split clusters | 0.81 % of whole-module components split, every part flagged | `runs/model-mix.md` |
| Centroid divider | exact on all 97,583,808 quotients | `rtl/core/check/`, `doc/core_rtl.rst` |
| Core alone, grade 8 at 107 MHz | 110.24 and 108.10 MHz on seeds 2 and 3 | `runs/core-ooc.md` |
| Hit decoder alone, grade 8 at 107 MHz | 109 to 126 MHz on four seeds | `runs/decoder-ooc.md` |
| Output links, grade 8 | alone: out 137 to 142 MHz, ser 331 to 341 MHz; in the 2-core top level: out 131.4 and 132.6 MHz, ser 282 and 310 MHz (aims 133 and 266) | `runs/output-ooc.md`, commit `22cbea7` |
| Receivers on their pins, grade 8 | 151 to 205 MHz in every routed top level (clock 100 MHz) | `runs/full-size-grade8.md`, runs 6 and 7 |
| Routed top level with a small pool | 2 cores on grades 8 and 7 and 8 cores on grade 8 route with no hold violation and a packed bitstream; with 2 cores every crossing group is within its limits (51 groups, 77 with the control port) | `runs/full-size-grade8.md`, runs 6, 7 and 10 |
| Pins | every port with its pin and I/O standard, checked against the package database | `doc/pins.rst`, `flow/check_constraints.py` |
| Event rules | checked with rumur before the RTL (`runs/ordering-model.md`); the RTL follows `doc/events.rst` and passes 21 unit cases and 13 strict top-level cases of those rules | `tb/event/`, `doc/testbench.rst` |
| Top-level cases at the pins | 29 cases: clean and malformed traffic, clock and framing loss, stalls, a reset of each domain alone, rejoin, upset headers, skipped events, skew limit, silence timeout, restarts, reserve core | `make test` |
| Full rate at the pins, 300 events, 12 cores | 160.4 M hits/s in, every output word equal to the model, latency median 6.23 us and largest 15.43 us (bar 50 us), crossing FIFO peak 320 of 512, no drop | `runs/full-rate.md`, tree of commit `1265640` |
| Control port | in the image since `277ab9d`, 6,216 LUT sites alone, bench of 425 checks | `runs/control-ooc.md` |

### Open

These are the known issues, each with its reason.

1. **24 cores do not fit.** A core places as 4,328 LUT sites, and 24 of the
   earlier cores needed 180 % of the device's LUTs (`runs/full-size-grade8.md`,
   run 1). The pool is 12 cores, which meets the capacity gate on the mix with
   no margin.
2. **The 12-core design has not routed.** With the control port it packs at
   93 % of the logic cells, and without it at 85 %. Router2 diverged on 8 and
   12 cores, and router1 still had about 19,000 arcs to route after 97
   minutes on the better seed (`runs/full-size-grade8.md`, runs 4, 5 and 8).
3. **The core clock does not close in context.** Out of context the core meets
   107 MHz on two seeds of four and the event unit on one of four (110.49
   MHz on seed 1, 97.3 to 99.2 MHz on the others, `doc/event_unit.rst`). In the
   routed top level with 2 cores the final RTL (commit `0d31c01`) gives
   86.42 and 77.56 MHz on seeds 1 and 2, so the 80 MHz clock passes on one
   seed of two and the 107 MHz aim on neither, and 8 cores gave 75.35 MHz on
   an earlier one. The worst path is the handshake between
   a decoder and the event unit, from the decoder's output slot through the
   dispatch fit test and `dec_ready` back into the decoder, 11.6 to 13 ns. A
   register slice there is the next step (`runs/full-size-grade8.md`,
   run 9).
4. **Grade 7.** Only the top level with 2 cores was run on grade 7
   (`runs/full-size-grade8.md`, run 10, commit `277ab9d`). It routes with no
   hold violation and every crossing within its limit, and every clock but
   the core clock meets its frequency (core 52.65 MHz against 80 MHz, on the
   same handshake path).
5. **Control port registers fed by the event unit read zero.** The event unit
   reports only out-of-sync and opened events, so the other event counters,
   the link states, the last headers and the table levels are tied to zero in
   the top level (`doc/control.rst`, Ports). No top-level case drives the
   control port; it is checked by its unit bench. Its eth domain reaches
   148.5 to 148.7 MHz alone on grade 8 against the 167 MHz aim (129.9 MHz on
   grade 7).
6. **Link-loss closure at the output.** The event table closes a lost link's
   share within 24 cycles of the down flag, but the last error trailer of
   `hand_clock_pause` leaves the output 27.3 us after the clock stops. The case
   is a known miss in `tests/known_misses.txt`.
7. **Nothing merging.** An input with nothing merging costs 11.24 cycles per
   hit, so 12 cores then take only 85 M hits/s (`runs/full-rate.md`). The
   model's full-rate timing no longer follows the distributor (it holds a slot
   until a module is sent), so its latency figures (a 388 us median on the
   mix against 6.23 us at the pins, 56.68 us in its stress run) are not used.
8. **Decoder input rate.** A 256-hit module followed by four or more
   near-empty ones, repeated, is taken at about 0.51 words per cycle, slower
   than a link delivers (`doc/decoder_rtl.rst`).
9. **Weaknesses found and left.** A crossing FIFO lets words written during a
   read-side reset of three cycles or less through (every reset in the design
   lasts at least eight). With the forward window equal to the skew limit, an
   upset header three events ahead still takes out a link that has not yet
   entered the newest event. In the event merger one register can be written
   twice in a cycle in a combination that the cases never reach. The output
   bench does not catch a stuck priority bit or a free-FIFO room check that
   ignores the held return (`doc/output.rst`). The Murphi models keep a window
   of 2 and a skew limit of 1, `formal/merger.m` does not model the merger's
   new FIFO registers, and the models were not rerun after the RTL's last
   changes.
10. **Not done:** the netlist smoke test, coverage of the RTL's lines, the
    four-state run of the control outputs after reset, and a second review of
    the architecture changes (block allocation, the forward window, the join
    event, the pool of 12 cores).
11. **Resource estimates.** The requirements' per-unit LUT figures are
    estimates. The decoder takes about 1,400 logic cells against 900, the
    output links 3,219 LUT4, and the event unit 12,190 LUT4 alone.

Packages: every tool is used where it is installed on the machine (yosys,
nextpnr-ecp5, ecppack, Icarus Verilog, Verilator, Python 3 with its standard
library). `make model` needs Debian's `rumur`.
