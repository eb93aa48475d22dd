# Output side, out-of-context timing

The output side was synthesized and placed and routed out of context on the
LFE5U-85F in CABGA554, as three units: the link sequencer, the serializer with
its phase-compensation FIFO, and the whole `output_path`. The aims are a third
above each clock: 133 MHz for out (100 MHz), 266 MHz for ser (200 MHz) and
106.7 MHz for core (80 MHz). With the final RTL every unit meets them on speed
grade 8 for all three seeds. On grade 7 the whole unit misses the out aim and
reaches 124 to 130 MHz.

The sequencer has one clock and is run with `--freq`. The other two units have
two or three clocks, so a pre-pack script sets each one (`ctx.addClock("clk_out",
133.0)`, `ctx.addClock("clk_ser", 266.0)`, `ctx.addClock("clk_ser90", 266.0)`,
`ctx.addClock("clk_core", 106.7)`). nextpnr cannot pack an ODDRX1F out of
context:

```
ERROR: ODDRX1F 'u_clock_cell' Q output must be connected only to a top level output
```

For these runs the nine cells per link are therefore swapped for a fabric
stand-in of two flip-flops with `chtype -map ODDRX1F oddr_fabric`, and the real
cells are timed separately in context (below).

```
yosys -p "read_verilog -sv rtl/output/output_sequencer.v; \
  synth_ecp5 -nowidelut -top output_sequencer -json seq.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --json seq.json --seed N

yosys -p "read_verilog -sv rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v \
  rtl/output/output_phase_fifo.v rtl/output/output_serializer.v rtl/output/output_sequencer.v \
  rtl/output/output_path.v oddr_fabric.v; chtype -map ODDRX1F oddr_fabric; \
  hierarchy -top output_path; synth_ecp5 -nowidelut -top output_path -json path.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pre-pack clocks.py --json path.json --seed N
```

## Result

| Unit, clock | Aim | Grade 8, seeds 1 / 2 / 3 | Grade 7, seeds 1 / 2 / 3 |
|---|---|---|---|
| sequencer, out | 133 | 192.12 / 192.46 / 218.01 | 168.10 / 164.66 / 171.00 |
| serializer, ser | 266 | 428.27 / 382.56 / 370.37 | 359.97 / 349.65 / 351.99 |
| serializer, out | 133 | 322.06 / 282.81 / 287.69 | 250.88 / 255.62 / 251.13 |
| output_path, out | 133 | 153.54 / 146.50 / 145.18 | 123.64 / 129.89 / 127.57 |
| output_path, ser | 266 | 360.88 / 342.47 / 363.50 | 305.72 / 279.56 / 311.72 |
| output_path, core | 106.7 | 150.38 / 150.47 / 144.61 | 132.05 / 129.25 / 121.64 |

All figures are the routed Fmax in MHz.

The worst grade-8 path of the whole unit (seed 3) is inside the command FIFO's
read port, which is the common `async_fifo` cell. It runs from the
synchronized write pointer through the Gray decode and the empty compare into
the read-pointer adder and its Gray register:

```
Info:   clk-to-q  0.40  0.40 Source output_link[1].u_cmd_fifo.pointer_sync[0].sync_wr_gray.chain_TRELLIS_FF_DI_Q_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.89 Source output_link[1].u_cmd_fifo.pointer_sync[2].sync_rd_gray.d_TRELLIS_FF_Q.DI
Info: 1.98 ns logic, 4.91 ns routing
Info: Max frequency for clock  'clk_out': 145.18 MHz (PASS at 133.01 MHz)
```

On grade 7 the worst path (seed 1) is the issue path. It runs from the free
FIFO's registered level through one link's read request, the arbiter, the other
link's consume and its queue update, mostly in routing:

```
Info:   clk-to-q  0.46  0.46 Source output_link[0].u_free_fifo.pointer_sync[4].sync_wr_gray.d_LUT4_B_Z_CCU2C_S0_COUT_CCU2C_CIN_S1_CCU2C_A1_COUT_LUT4_D_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.09 Source output_link[1].u_sequencer.slot1_next_LUT4_Z_1_B_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 6.38 ns routing
ERROR: Max frequency for clock  'clk_out': 123.64 MHz (FAIL at 133.01 MHz)
```

Grade 7 thus reaches 124 to 130 MHz on the whole unit, which still leaves 23%
over the 100 MHz clock. Registering the grant one cycle ahead would take the
arbiter out of this path.

| Resource, whole unit | Used |
|---|---|
| LUT4 | 2,632 |
| CCU2C | 60 |
| TRELLIS_DPR16X4 | 46 |
| Flip-flops | 1,808 |
| Logic cells (nextpnr TRELLIS_COMB) | 3,102 |
| DP16KD | 0 |

Each sequencer takes 992 LUT4, and half of that is the gather of the 24 core RAM
outputs (an AND-OR over a one-hot select, 15 LUT4 per bit). The requirements'
row for the merger and the output framer together is 2,500 LUTs, and this unit
alone is above it.

## Output cells in context

A wrapper in the build folder drives one serializer from a PLL (25 MHz in,
200 MHz, 200 MHz at 90 degrees and 100 MHz out) onto the pins of output link 0
from the project's pin file, and is placed and routed normally with that file.
All nine ODDRX1F went into IOLOGIC next to their pads:

```
Info: IOLOGIC component u_serializer.u_clock_cell connected to PIO Bel X0/Y53/PIOA
Info: IOLOGIC component u_serializer.data_cell[7].u_oddr connected to PIO Bel X0/Y92/PIOA
```

| Grade | ser Fmax (200 MHz) | out Fmax (100 MHz) | lane register to IOLOGIC TXDATA |
|---|---|---|---|
| 8 | 375.09 MHz | 264.27 MHz | 0.46 to 1.80 ns routed |
| 7 | 338.52 MHz | 246.91 MHz | |

## Runs that changed the design

**Phase-compensation FIFO.** The first serializer used `async_fifo` (8 x 32)
as its phase FIFO. Its read side decodes the synchronized Gray pointer,
compares, adds and reads the RAM at the next address in one cycle, and that
missed the ser aim on grade 8 and the 200 MHz clock itself on grade 7. We wrote
`output_phase_fifo`, the same cell cut down for a reader that takes a word only
every second cycle. It registers the empty flag and the next pointer a cycle
ahead and reads the RAM at the current pointer. Its reset rules are those of
`async_fifo`.

| Serializer, ser clock | Grade 8 | Grade 7 |
|---|---|---|
| with `async_fifo` | 241.31 MHz (fail) | 185.77 MHz (fail) |
| with `output_phase_fifo` | 370.37 to 428.27 MHz | 349.65 to 359.97 MHz |

**Command FIFO depth.** At 32 x 36 the command FIFO takes two distributed RAM
banks and an output multiplexer. On the whole unit its read path set clk_out at
126.06 to 130.02 MHz on grade 8. At 16 x 36 (one bank) the same RTL reached
136.30 and 144.55 MHz on two seeds. The depth is 16, and the documentation
derives why that is enough.

**Issue path.** The two-entry command queue left a link idle for one slot
after each module header, because a copy needs two FIFO entries. The unit
testbench showed it at full rate as 32 sync words in 8,192 cycles where 8 were
due, with runs of only 259 words. A third queue entry removed the idle slot
(8 sync words, runs of 1,023) but lengthened the issue path. We then took every
input of the read request from flip-flops: the free FIFO room (a level below
15, registered), the last-word and forced-idle flags, and the block number of
the current word. Then the spy and pulse logic got a registered tap of the
sent words, so the phase FIFO's full flag drives one flop only. The last step
only made the handshake request a flop of its own (it crosses to the core
clock) and kept literal sync words off the spy. The gain it shows on the out
clock is placement, not a shorter path.

| Step, whole unit, grade 8 | clk_out, seeds 1 / 2 / 3 | clk_ser, seeds 1 / 2 / 3 |
|---|---|---|
| three-entry queue | 111.96 / 122.84 / 119.12 | 270.42 / 286.37 / 245.28 |
| registered free room | 126.04 / 124.70 / 133.28 | 256.61 / 245.70 / 227.07 |
| registered request flags, precomputed phase FIFO pointer | 140.79 / 137.72 / 137.84 | 329.60 / 335.57 / 333.78 |
| core reset gate on the free read port | 129.57 / 139.14 / 136.69 | 352.24 / 355.62 / 347.10 |
| registered block number | 138.93 / 138.83 / 127.05 | 369.55 / 361.14 / 369.14 |
| registered tap of sent words | 139.72 / 136.31 / 137.34 | 363.90 / 367.65 / 383.00 |
| registered handshake request, sync words kept off the spy (final) | 153.54 / 146.50 / 145.18 | 360.88 / 342.47 / 363.50 |

## Not checked

The core RAM outputs enter as ideal inputs out of context. The block RAM
clock-to-output and the route from 24 RAMs across the die into the two-LUT
gather are therefore not timed here and must be checked in the full design.
Whether nextpnr applies a setup check at the IOLOGIC data inputs is not shown
by its report. Only the routed delays above are known. The LUT RAM reads of the
command, free and phase FIFOs by the other clock, and the bit-to-bit skew of
their Gray pointers, are not checked by these runs. Grade 7 misses 133 MHz on
the whole unit, with the issue path and the common `async_fifo` read port as
its two worst paths.

## Out and ser clocks in context

The top level with a pool of 2 cores was synthesized with `flow.py synth
--cores 2` and placed and routed on grade 8 with `flow.py pnr`. On the
committed output RTL, seed 1 missed both output clocks:

```
ERROR: Max frequency for clock               '$glbnet$clk_ser': 186.88 MHz (FAIL at 200.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_out': 98.46 MHz (FAIL at 100.00 MHz)
```

The ser path started at the one flop of the stretched ser reset, which fed the
phase FIFO read side of both links. The two serializers are placed near their
own pins on opposite sides of the die, so that net had to cross it:

```
Info:   clk-to-q  0.40  0.40 Source u_output_path.output_link[0].u_serializer.ser_reset_TRELLIS_FF_Q.Q
Info:    routing  4.66  5.05 Net u_output_path.ser_reset (43,45) -> (72,74)
Info: 0.57 ns logic, 4.78 ns routing
```

The out path ran from link 1's read request through the arbiter's conflict
compare into link 0's grant, its consume decision and its queue update, nine
LUT levels in all:

```
Info:      logic  0.18  3.65 Source u_output_path.conflict_LUT4_Z.F
Info:      logic  0.18  4.37 Source u_output_path.output_link[0].u_sequencer.slot_kind_LUT4_Z.F
Info:      setup  0.00 10.16 Source u_output_path.output_link[0].u_sequencer.valid_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 8.14 ns routing
```

We gave each serializer a reset flop of its own, so the reset arrives one ser
cycle late. A sequencer now issues every read as if it were granted. The
arbiter replays a lost read in the next cycle while the link stalls, and the
link learns of the loss from a register (`read_lost`). That removed the
crossing path, but out of context seed 1 then found the next one, from link 0's
request through the arbiter into link 1's free FIFO write enable (7.67 ns,
130.31 MHz). The returns are therefore written into the free FIFO from a
register one cycle after the grant. For the same commands the words and sync
words on the lanes keep their cycles. Before the push register was added, the unit testbench
printed the same figures as with the committed RTL under both simulators,
apart from its conflict count, which no longer sees a replay as a request.

| Output RTL, 2-core top, grade 8 | clk_out, seeds 1 / 2 | clk_ser, seeds 1 / 2 |
|---|---|---|
| committed | 98.46 / not run | 186.88 / not run |
| link reset flops, replayed reads | 144.43 / 135.69 | 294.12 / 260.96 |
| and registered free FIFO push (final) | 132.64 / 131.39 | 282.25 / 309.89 |

The final out figures are 31% and 32% above the clock and about 1% short of
the 133 MHz aim. Both worst paths now stay within one link. On seed 1 it runs
from `read_lost` through the command FIFO pop into link 1's queue update, and
on seed 2 from link 0's queue state through its request into a core address
register:

```
Info:   clk-to-q  0.40  0.40 Source u_output_path.output_link[1].u_sequencer.read_lost_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.54 Source u_output_path.output_link[1].u_sequencer.slot1_next_LUT4_Z_42_C_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 5.52 ns routing
```

The ser clock is now set by the route from link 1's lane registers to their
IOLOGIC, which the placer keeps near the middle of the die. It also shows that
nextpnr does check setup at the IOLOGIC data inputs:

```
Info:   clk-to-q  0.40  0.40 Source u_output_path.output_link[1].u_serializer.rise_bits_TRELLIS_FF_Q.Q
Info:    routing  3.05  3.44 Net u_output_path.output_link[1].u_serializer.rise_bits[7] (74,86) -> (126,92)
Info:      setup  0.10  3.54 Source tx1_data_p[7]$tr_io$IOL.TXDATA0
```

Out of context on grade 8, with the final RTL and the runs described above:

| Unit, clock | Aim | Seeds 1 / 2 / 3 |
|---|---|---|
| sequencer, out | 133 | 187.69 / 177.56 / 182.58 |
| output_path, out | 133 | 136.95 / 138.56 / 142.49 |
| output_path, ser | 266 | 340.72 / 336.47 / 331.24 |
| output_path, core | 106.7 | 157.93 / 151.70 / 151.98 |

The worst out path of the whole unit (seed 3, 7.02 ns) runs from a queue head
of link 1 through the arbiter into a core address register. The replay address
makes each core's address register a four-way choice, and the unit grew from
2,632 to 3,219 LUT4 and from 1,808 to 1,917 flip-flops.

Grade 7 and in-context seed 3 were not run for this change. Two further steps
are open: keep the replay-cycle queue room in one flop to take `read_lost` off
the pop path, and present the replay through the link's own request port so
that the address registers stay a two-way choice.
