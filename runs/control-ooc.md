# Control port, out-of-context timing

The control port was synthesized alone and placed and routed out of context on
the LFE5U-85F in CABGA554, with nextpnr's target of 167 MHz, a third above the
125 MHz eth clock, applied to every clock. On speed grade 8 the eth domain reaches 139 to 143 MHz on
three seeds, which is above its 125 MHz clock but not the target. On grade 7 it
reaches 120 MHz, below the clock itself. Every other domain meets its own clock
plus a third on both grades (core 107 MHz, out and rx 133 MHz).

```
yosys -p "read_verilog -sv rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v \
  rtl/control/*.v build/ctrl/ooc/ddr_fabric.v; chtype -map IDDRX1F iddr_fabric; \
  chtype -map ODDRX1F oddr_fabric; hierarchy -top control_port; \
  synth_ecp5 -nowidelut -top control_port; techmap -map build/ctrl/ooc/tbuf_fabric.v; \
  opt_clean; write_json build/ctrl/ooc/r8g8s1/control_port.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 167 --seed 1 \
  --json build/ctrl/ooc/r8g8s1/control_port.json
```

The command differs from the plain flow in two ways. Out of context there are
no pads, and nextpnr stops with "ODDRX1F ... Q output must be connected only to
a top level output" and "cell type '$_TBUF_' is unsupported". So for timing
only, the five IDDRX1F and six ODDRX1F are replaced by a few fabric flip-flops
(`chtype`), and the MDIO tristate by one LUT4. The output links' timing run does
the same with its ODDRX1F. The real cells are in the RTL and in the simulations.
The stand-ins are these:

```verilog
module iddr_fabric (input wire D, input wire SCLK, input wire RST, output wire Q0, output wire Q1);
    reg rise_bit, fall_bit, out0, out1;
    always @(negedge SCLK) fall_bit <= D;
    always @(posedge SCLK) begin rise_bit <= D; out0 <= rise_bit ^ RST; out1 <= fall_bit; end
    assign Q0 = out0;
    assign Q1 = out1;
endmodule
module oddr_fabric (input wire SCLK, input wire RST, input wire D0, input wire D1, output wire Q);
    reg first, second;
    always @(posedge SCLK) begin first <= D0; second <= D1; end
    assign Q = first ^ second ^ RST;
endmodule
module \$_TBUF_ (input A, input E, output Y);
    LUT4 #(.INIT(16'h8888)) gate (.A(A), .B(E), .C(1'b0), .D(1'b0), .Z(Y));
endmodule
```

## Result

| Clock | Target | Grade 8, seed 1 | Seed 2 | Seed 3 | Grade 7, seed 1 |
|---|---|---|---|---|---|
| clk_eth | 167 MHz | 138.79 | 142.96 | 142.29 | 119.73 |
| clk_core | 107 MHz | 138.75 | 135.04 | 133.74 | 115.17 |
| clk_out | 133 MHz | 161.79 | 174.16 | 176.99 | 153.49 |
| clk_rx[0] to [3], worst | 133 MHz | 163.00 | 159.03 | 149.57 | 140.71 |
| eth_rxc | 167 MHz | 244.86 | 298.95 | 257.67 | 238.83 |

nextpnr judges every clock against 167 MHz, so its log marks the core, out and
rx clocks as failing too. The targets in the table are each clock plus a third.

```
ERROR: Max frequency for clock   'clk_eth': 138.79 MHz (FAIL at 167.00 MHz)
Info: 2.45 ns logic, 4.76 ns routing
```

## What we changed

The first run placed the unit at 88 MHz on eth. Each later run took the worst
eth path from the report and cut it. Almost every path that was left was
routing, typically 5 to 7 ns of an 8 ns path with five or six LUTs. So most cuts
moved a decision one cycle earlier into a register, rather than removing logic.

| Run | Change | eth, grade 8 | eth, grade 7 |
|---|---|---|---|
| 1 | first RTL | 88.23 | |
| 2 | IPv4 header checksum over three cycles, CRC in a separate output stage, UDP range by a down-counter, checksum folds at the end mark | 108.62 | |
| 3 | second register after the spy and reply-store block RAMs (4.26 ns clock-to-output), transmit phases counted down, eth register read in two stages | 122.62 | 100.59 |
| 4 | receive position flags one byte ahead, sequence decision over two cycles, transmitter choice registered | 116.63 | 103.33 |
| 5 | engine puts the address on the bus a cycle early, eth write decode registered from it | 121.67 | 115.27 |
| 6 | spy trigger on registered settings, free-running byte index, flags with shifted constants | 116.35 | 115.39 |
| 7 | receive field compares registered at the end mark, build-slot check registered | 131.61 (122.00 on seed 2) | 100.66 |
| 8 | bus decode a cycle early, transmitter phase choice made before the frame, SFD and preamble flagged in the FIFO read stage | 127.36 (123.95 on seed 2) | 112.31 |
| 9 | UDP inside and last-byte flags one byte ahead | 138.79 (142.96, 142.29) | 119.73 |

The results jump by several MHz between seeds and between runs whose changes
were elsewhere (runs 4 and 6), because the eth logic is spread across an
18,500-cell placement.

The worst grade-8 paths of run 9 are the receive slot pick at byte 49 (index to
the slot registers' enables), the eth register status into the reply
descriptor, and on grade 7 the engine's reply-valid into the transmitter's
take. These are single-cycle control paths between blocks. The next steps would
be to duplicate their high-fanout registers and to keep the eth logic together
with a placement region, and neither was tried.

## Resources

| Resource | Used | Requirements' estimate |
|---|---|---|
| LUT4 | 11,885 | 2,500 for the port and register bus, 1,500 for the spies |
| CCU2C (2 LUT4 each) | 2,742 | |
| Logic cells (nextpnr TRELLIS_COMB) | 18,468 | |
| Flip-flops | 9,121 | |
| DP16KD | 22 | 4 for the port, 20 for the spies |
| TRELLIS_DPR16X4 | 35 | |
| MULT18X18D | 0 | 0 |

The block RAMs are as planned: 20 in the five spies (2,048 x 32 each), one for
the two receive slots and one for the two reply slots. The logic is about four
times the estimate, and most of it is the 137 counters that the register map
asks for, each 32 bits. One counter is 32 LUT4 for the clear path and 16 CCU2C,
so the counters alone are about 4,400 LUT4 and 2,200 CCU2C. The core-domain read
mux over 84 of them is another 1,800 LUT4, since a LUT4-only 84-to-1 mux of 32
bits needs about that many whatever its form. The first synthesis also had two
MULT18X18D from constant multiplies of an index (19 x link, 11 x spy), removed
by writing the offsets out.

If counters could be cleared through the flip-flops' own synchronous reset, the
32 LUT4 of each clear path would go, about 4,400 LUT4 in all. That needs a
synchronous clear of the counter registers by the domain reset, which our reset
rule (asynchronous assert, synchronous release) does not allow, so it was not
done.

## Not checked

- Grade 7 was run on one seed only, and grade 8 on three.
- The DDR cells and the MDIO pad are fabric stand-ins here, so the RGMII pin
  timing of the control port timing budget is not covered by this run.
- Hold was not checked. This nextpnr reports setup only.
- Paths between clocks are not constrained (all crossings are synchronizers,
  toggles with held data or block RAMs), and this run does not bound their
  routed delays.

## Counter banks and a smaller port

The port did not fit beside the pool of 12 cores. Synthesized alone with
`synth_ecp5 -nowidelut -noflatten` it took 12,216 LUT4 and 2,746 CCU2C, about
17,700 LUT sites, and the 137 counters were 9,000 of them. The budget left for
the port is about 6,000. The counters now sit in three counter banks (core
clock 110, out 12, eth 14), each counter a 4 to 7-bit LFSR prescaler in fabric
that is folded round-robin into a RAM word, with reads stealing a sample slot.
doc/control.rst, *Counter banks*, describes them and proves the prescaler
widths. On the way we removed some plain waste:

- the bridges' near ends no longer register the read data (the far end holds
  it), and they share one time-out counter;
- the MAC's receive and reply slots carry `no_rw_check`, which drops yosys's
  read-during-write bypass (about 40 LUTs each);
- the transmitter picks header bytes from the frame's fields instead of loading
  a 400-bit shift register;
- the receive position flags come from a 64-entry table, and the IPv4 and UDP
  sums are 20 and 28 bits instead of 32;
- MDIO frames are sent from the held fields instead of a 64-bit shift register;
- the core block's read and the bus's read data are AND-OR muxes on one-hot
  select registers, and the spy Gray codes are decoded once, after the select.

| Resource (`-noflatten`, the command below) | Before | After |
|---|---|---|
| LUT4 | 12,216 | 5,194 |
| CCU2C | 2,746 | 511 |
| LUT sites (LUT4 + 2 x CCU2C) | 17,708 | 6,216 |
| TRELLIS_FF | 9,334 | 6,384 |
| DP16KD | 22 | 25 |
| TRELLIS_DPR16X4 | 35 | 55 |

The 20 new TRELLIS_DPR16X4 hold the words of the out and eth banks, and they
are not in the LUT-site figure. Each takes four LUT sites of storage and a
slice for its write port. The flattened synthesis of the timing runs comes out at
5,017 LUT4 and 508 CCU2C (6,033 sites), and nextpnr places 6,726
TRELLIS_COMB, 6,166 TRELLIS_FF and 55 TRELLIS_RAMW, against 18,468 TRELLIS_COMB
before. So the port is at the 6,000 budget in the flattened count, and about
4% over it in the hierarchical one.

```
yosys -q -p "read_verilog -sv rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v \
  rtl/control/*.v ddr_fabric.v; chtype -map IDDRX1F iddr_fabric; \
  chtype -map ODDRX1F oddr_fabric; hierarchy -top control_port; \
  synth_ecp5 -nowidelut -noflatten -top control_port; tee -o stat.txt stat"
```

The timing runs use the same command as before, with the same fabric
stand-ins (`ddr_fabric.v` and `tbuf_fabric.v` are the modules listed at the top
of this record), on seeds 1 to 3 of grade 8 and seed 1 of grade 7:

```
yosys -p "read_verilog -sv rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v \
  rtl/control/*.v ddr_fabric.v; chtype -map IDDRX1F iddr_fabric; chtype -map ODDRX1F oddr_fabric; \
  hierarchy -top control_port; synth_ecp5 -nowidelut -top control_port; techmap -map tbuf_fabric.v; \
  opt_clean; write_json control_port.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 167 --seed 1 \
  --json control_port.json
```

| Clock | Target | Grade 8, seed 1 | Seed 2 | Seed 3 | Grade 7, seed 1 |
|---|---|---|---|---|---|
| clk_eth, before | 167 MHz | 138.79 | 142.96 | 142.29 | 119.73 |
| clk_eth, after | 167 MHz | 148.72 | 148.65 | 148.48 | 129.87 |
| clk_core | 107 MHz | 143.00 | 150.74 | 147.91 | 130.57 |
| clk_out | 133 MHz | 170.10 | 184.30 | 174.28 | 152.51 |
| clk_rx[0] to [3], worst | 133 MHz | 180.02 | 175.22 | 160.77 | 135.74 |
| eth_rxc | 167 MHz | 269.47 | 262.40 | 261.10 | 208.77 |

```
ERROR: Max frequency for clock   'clk_eth': 148.72 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  4.26  4.26 Source spies[4].buffer.memory.0.2.DOB0
Info:      setup  0.00  6.72 Source spies[4].buffer.read_data_TRELLIS_FF_Q_9.M
Info: 4.26 ns logic, 2.46 ns routing
```

The eth domain is above its figure of the last run on every seed, by 6 to
10 MHz, and the core, out and receive clocks are a third above their clocks on
both grades (out is lower than in the last run on seed 3 and on grade 7, and
still above 133 MHz, and the worst receive clock on grade 7 has 2.7 MHz to
spare). The eth domain is still short of 167 MHz. Its worst path on seed 1 and
on grade 7 is now a spy's block RAM output straight into its second register,
4.26 ns (5.05 ns on grade 7) of clock-to-output and no logic, so 167 MHz would
need the RAM's own output register. On seeds 2 and 3 it is the arriving byte
into the receive slot pick, and the soft-reset level into the bus sequencer.

It took six runs to get there, and a seventh on the final source. The failures and their fixes:

| Run | Change | Failed | eth g8 s1 / s2 / s3 / g7 |
|---|---|---|---|
| 1 | banks with a four-stage pipeline | core 105 and 95 MHz: the LFSR position table's block RAM output (4.1 ns, 4.9 ns on grade 7) ran into the distance adder | 137.65 / 133.87 / 143.95 / 108.68 |
| 2 | a register after the table, five stages | out 126 MHz on grade 7: the out bank's block RAM output alone is 5.05 ns | 138.72 / - / 140.04 / 125.75 |
| 3 | out and eth banks in distributed RAM, header byte a cycle ahead, spy busy flag registered | out and rx1 128 MHz on grade 7: a spy's write enable fans out to four block RAMs | 150.51 / 146.28 / 143.95 / 126.58 |
| 4 | spy RAM write registered, with the state seen by eth delayed to match | eth 128 MHz on seed 1: the arriving byte through the UDP length subtractor into the UDP flags | 128.07 / 143.97 / 147.67 / 121.76 |
| 5 | UDP flags compared through the length, arriving bytes registered once more in the MAC | eth 135 MHz on seed 2: the header byte mux, seven LUTs deep | 147.71 / 134.99 / 140.31 / 125.58 |
| 6 | header byte picked in two registered steps | none | 139.70 / 144.03 / 142.88 / 124.55 |
| 7 | the same logic after source tidying (the receive flag table is made by a function), the recorded result | none | 148.72 / 148.65 / 148.48 / 129.87 |

As before, the results move by several MHz between seeds and between runs whose
changes were elsewhere.

Not checked, as before: hold, the routed delays of the crossings, and the RGMII
pins, whose cells are fabric stand-ins here. Grade 7 was run on one seed.

## Closing the eth domain at 167 MHz, and the area left

These runs use `CORES` at 12, the size of the pool that the port now sits
beside, and nextpnr's static placer, as the top-level runs do. The stand-ins
for the DDR cells and the MDIO pad are the ones listed at the top of this
record. The synthesis commands are those of the previous section with
`-chparam CORES 12` added to the `hierarchy` step, and place and route is run
on seeds 1 to 4:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 167 \
  --placer static --json control_port.json --seed N
```

The committed port placed with eth at 153 to 156 MHz on seeds 1 to 4, and
every eth path that limited a seed on the way up had four to nine logic
levels, with most of the delay in routing. The cuts, in the order in which the
paths came up:

| Worst eth path | Fix |
|---|---|
| a near end's synchronized acknowledge through `blocked` and the bus's domain mux into its state (6.41 ns) | the domain's blocked and in-reset levels registered and decoded with the address a cycle ahead |
| the elastic FIFO's empty compare, pointer increment and LUT RAM read (6.48 ns), inside `async_fifo` | the FIFO's read enable tied high, then a copy of its pointer logic in `control_rgmii_rx` whose head goes straight into the byte registers |
| the UDP checksum adder behind a four-way addend mux (6.86 ns) | one-hot addend selects registered a byte ahead, UDP count compares without its subtractor, the position compares from the flag table |
| the eth register read decode, nine LUTs from the address (7.09 ns) | the constant registers' word and a select line per variable register registered from the address, and a copy of the address byte for the eth registers |
| the allowed-write check from the write bit through the status into the soft-reset enables | the allowed write registered with the decode |
| the eth bank's steal window, a subtractor from the request into the sample plan | the window judged a cycle ahead and registered, reaching one place further |
| the bus's read-data clear on the flops' set/reset line | the clear removed, since the engine writes zero data for any status but 0 |
| the frame's operation count checked against the UDP length through an adder | the count that the length implies worked out when the length arrives |

Results of the committed source (before) and the final one (after), in MHz:

| Clock | Aim | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_eth, before | 167 MHz | 156.03 | 154.42 | 153.49 | 154.25 |
| clk_eth, after | 167 MHz | 167.98 | 168.78 | 156.37 | 173.16 |
| clk_core, before | 107 MHz | 143.64 | 149.54 | 151.24 | 149.45 |
| clk_core, after | 107 MHz | 128.55 | 128.75 | 113.51 | 128.47 |
| clk_out, before | 133 MHz | 173.04 | 172.80 | 172.50 | 142.61 |
| clk_out, after | 133 MHz | 149.88 | 173.43 | 147.62 | 145.77 |
| clk_rx[0] to [3] worst, before | 133 MHz | 170.13 | 170.50 | 165.29 | 162.92 |
| clk_rx[0] to [3] worst, after | 133 MHz | 159.90 | 164.20 | 173.49 | 163.85 |
| eth_rxc, after | 167 MHz | 251.89 | 259.88 | 238.95 | 249.19 |

```
Info: Max frequency for clock   'clk_eth': 168.78 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_eth': 173.16 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock   'clk_eth': 156.37 MHz (FAIL at 167.00 MHz)
```

So eth meets 167 MHz on seeds 1, 2 and 4. On seed 3 its worst path lies inside
the receive MAC, 6.39 ns through eight logic stages, of which 4.56 ns is
routing. Its
cells carry only names that synthesis made up, so we could not tie it to a
line of the source. The core clock lost margin: its worst path on seed 3 is
now the core bank's window judged a cycle ahead, from a far end's offer through
the choice among five requesters and the subtractor (8.81 ns), which still
meets 107 MHz.

The area moved far less. By module, with `synth_ecp5 -nowidelut -noflatten`
(LUT sites are LUT4 plus two per CCU2C):

| Module | LUT sites before | after | FF before | after |
|---|---|---|---|---|
| MAC receive, with its CRC step | 865 | 788 | 846 | 830 |
| MAC transmit, with its CRC step | 770 | 791 | 463 | 463 |
| RGMII receive and elastic FIFO | 84 | 72 | 64 | 54 |
| protocol engine | 213 | 219 | 350 | 318 |
| bus and six near ends | 469 | 395 | 375 | 398 |
| eth registers and eth bank | 763 | 736 | 718 | 742 |
| core registers and CLUSTERS | 668 | 668 | 269 | 269 |
| core counter bank | 1,099 | 1,116 | 1,237 | 1,238 |
| out registers and out bank | 239 | 236 | 338 | 339 |
| rx registers (4) | 75 | 75 | 4 | 4 |
| far ends (6) | 264 | 270 | 222 | 222 |
| spies (5) | 605 | 601 | 1,059 | 1,059 |
| MDIO | 83 | 83 | 77 | 77 |
| synchronizers, reset cells, DDR stand-ins, top | 51 | 51 | 362 | 362 |
| whole unit | 6,248 | 6,101 | 6,384 | 6,375 |

Flattened, as in the timing runs, the unit went from 4,994 LUT4 and 508 CCU2C
(6,010 LUT sites, 6,166 flip-flops) to 4,890 LUT4 and 481 CCU2C (5,852 sites,
6,157 flip-flops), and nextpnr's packing from 6,702 to 6,528 TRELLIS_COMB. The
savings are small ones: the spies' second registers and the eth registers'
answer hold zero outside their cycle, so the bus ORs them without selects; the
checksum folds are compared without their second adder; the engine's result
register and the far ends' data reset are gone. The transmitter's source did
not change, and its figure moves only with the mapping of the rest.

The aim of 4,000 LUT sites, and 3,000 beyond it, is not met, and we do not see
a way to meet it without a smaller register map. The largest block, the core
counter bank, is about 1,100 sites. Synthesized alone it came to 997 LUT4, and
to 233 with its sample mux cut down to a fixed choice, which also dropped 101
of the 110 prescalers and their feedback LUTs. So the mux, 8 bits of one of
110 prescalers, takes about 660 LUT4, or 0.75 LUT per input bit, close to the
two thirds that a LUT4 AND-OR of this width needs at best (two inputs with
their selects per LUT, then the OR tree). We tried the mux as explicit pairs
behind the low select lines and groups behind the high ones, with `keep` on
each level, and it came out only 35 LUT4 smaller than what abc makes of the
plain form, so it was left out. The read muxes of the core and eth registers
and of the bus are limited the same way by the number of register bits that
they select from.

The flip-flops hardly changed. Most of them hold state that the map or the
protocol asks for: the prescalers (880 in the core bank), the 400-bit receive
header, the spies' settings on both sides of their crossing and their write
and read registers, and the near ends' held data.

On grade 7, seed 1 only, eth went from 127.49 to 128.37 MHz, core from
123.81 to 112.20 and out from 161.92 to 150.51 MHz, and the worst receive clock
from 150.67 to 132.63 MHz, which misses its 133 MHz aim. That path is in the
capture side of spy 1 (the freeze toggle into the state's enables, 7.54 ns),
whose source did not change, so it moved with the placement.

Not checked: grade 7 beyond that one seed, hold, the routed delays of the
crossings, and the RGMII pins, which are stand-ins here. The bench passes on the final source (`BUILD_DIR=build/<name>/unit sh
tests/unit/run_control.sh`, 425 checks in each of the three runs). Two faults
in the new elastic FIFO's read side, a pointer kept through the block and a
byte handed over while blocked, pass the bench, so its flush at an eth reset is
not covered. A read side that holds back the last queued entry fails it.

## Eth reset flush and the cluster spy's link select

Two faults found by top cases were fixed in the port. The elastic FIFO's write
side kept a frame cut by an eth reset open through the FIFO's block, so a
request that began before the block lifted was appended to it and dropped.
The block now closes the frame. The cluster spy took the merged words of both
output links. The output path now taps the link in ``cluster_spy_link``, and
the spy skips the three out cycles after an arm while the new select arrives.
That adds two flip-flops and one register input to the capture enable of spy
4. The write side's next state keeps the inputs it had.

We ran the synthesis and place and route of the previous section (`CORES` at
12, static placer, grade 8) on seed 1 only, for the source before the fixes
(commit `1ba85cb`) and after them (commit `f5224e3`):

```
Info: Max frequency for clock   'clk_eth': 172.15 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_out': 175.38 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock  'clk_core': 130.02 MHz (FAIL at 167.00 MHz)
```

| Clock | Aim | Before | After |
|---|---|---|---|
| clk_eth | 167 MHz | 150.58 | 172.15 |
| clk_core | 107 MHz | 128.47 | 130.02 |
| clk_out | 133 MHz | 167.25 | 175.38 |
| clk_rx[0] to [3], worst | 133 MHz | 167.48 | 162.97 |
| eth_rxc | 167 MHz | 255.30 | 291.38 |
| LUT4, CCU2C, flip-flops | | 4,861, 481, 6,493 | 4,883, 481, 6,495 |

Note that the source before the fixes misses the eth aim on seed 1. Its worst
eth path, 6.65 ns with 4.63 ns of routing, lies inside the receive MAC, whose
source neither fix touches, and the path after the fixes (5.81 ns) runs from
the engine's operation register into the transmitter. So we read the eth
figures as placement scatter, and the 167.98 MHz on seed 1 in the table
above belongs to the source before the core-domain inputs were registered.

Not checked: seeds 2 to 4, grade 7, hold, and the output path alone, whose
spy tap changed from two holds to a two-way select.

## Eth paths for grade 7

In the routed 12-core image clk_eth reached 129.40 MHz on grade 8 and
122.52 MHz on grade 7, where its worst path ran through the transmitter's
slot logic (8.16 ns, 6.45 ns of it routing). Alone, the port of commit
`2df24b0` gave 127.28 and 131.68 MHz on grade 7 (seeds 1 and 2) and
147.86 MHz on grade 8 (seed 1), against the aim of 167 MHz on both grades.
These runs use the synthesis of the previous sections (`CORES` at 12, the same
stand-ins) and the static placer, with `--speed 7` for grade 7:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 167 \
  --placer static --json control_port.json --seed 1 --report report.json
```

As before, each run's worst eth path was cut and the run repeated. Once the
block RAM outputs led on every run, we also timed copies of the source in
which the eth read ports of the RAMs were moved to clk_core, so that their
paths left the eth report and the next logic paths showed. Those copies only
found paths; every figure below is from the real source.

| Worst eth path | Fix |
|---|---|
| eth register read: the spy write address decoded from Gray code through a chain of ten XORs into the answer (7.86 ns on grade 7, 6.76 ns on grade 8) | an XOR tree per bit, and the source choice registered as one-hot lines |
| receive MAC: the UDP count compared with 1 and 2, through the flag table into the UDP addend selects (7.59 ns, eight LUTs) | flags for 0, 1 and 2 bytes left kept beside the count, and the flags of the next byte registered from a table of the byte after next |
| transmitter, in the grade-7 image: through the slot logic and a carry chain, with made-up cell names that do not tie it to a line of the source | the reply store's read address taken from a byte counter kept two ahead instead of through an adder, and each part counted down to -1 so that its end is a sign bit |
| eth register decode: the spy and counter range compares made into carry chains (6.91 ns), then the valid and writable checks seven LUTs deep (6.93 ns) | bit patterns, then the nibble terms kept as LUT outputs |
| engine: operation + 1 compared with the count into the operation enables (6.60 ns) | the compare registered, since it settles four cycles before use |
| eth counter bank: the sweep compares into the zeroing of the RAM word (6.44 ns) | the compares registered in stage 1 and combined in stage 2, in all three banks |
| bus: the spy busy mux, the domain checks and the write bit into the sequencer at a start (6.69 ns) | the busy flag of the addressed spy, the spy write and the spy select registered with the address decode |
| a spy's block RAM output into its second register, which also feeds the bus (5.05 ns clock-to-output and 1.6 to 2.2 ns of routing on grade 7) | a third register that feeds only the second |
| eth counter bank: the bus start through the read request into the steal (5.82 ns on grade 8) | the bank asked from the cycle after the access |

Three of these move a cycle inside the port. A spy window read answers five
cycles after its start instead of four, an eth counter read about ten instead
of nine, and the spy busy flag that the bus checks is two cycles old at the
start instead of one. Nothing on the wire changes. The control unit bench
passes (428 checks in each of its three runs), and so do the top cases
control_timeout, control_eth_reset, control_eth_reset_cut, control_cluster_spy
and control_counters under Verilator.

Results of commit `2df24b0` (before) and of the final source (after), in MHz.
The aims are each clock plus a third. Seed 3 of grade 7 and seed 2 of grade 8
were run on the same netlists after the others, for the scatter.

| Clock | Aim | G7 seed 1 | G7 seed 2 | G7 seed 3 | G8 seed 1 | G8 seed 2 |
|---|---|---|---|---|---|---|
| clk_eth, before | 167 | 127.28 | 131.68 | 146.58 | 147.86 | 154.80 |
| clk_eth, after | 167 | 155.57 | 156.67 | 153.30 | 180.12 | 182.38 |
| clk_core, before | 107 | 115.57 | 111.93 | 119.27 | 131.87 | 136.46 |
| clk_core, after | 107 | 114.06 | 115.75 | 114.53 | 123.27 | 143.25 |
| clk_out, before | 133 | 166.22 | 156.52 | 155.64 | 176.93 | 171.73 |
| clk_out, after | 133 | 143.47 | 140.71 | 146.95 | 172.21 | 174.25 |
| clk_rx[0] to [3] worst, before | 133 | 141.68 | 140.43 | 148.19 | 169.03 | 159.64 |
| clk_rx[0] to [3] worst, after | 133 | 123.08 | 135.76 | 144.65 | 161.66 | 153.40 |
| eth_rxc, before | 167 | 256.67 | 254.32 | 263.57 | 321.34 | 278.55 |
| eth_rxc, after | 167 | 256.08 | 271.00 | 272.85 | 305.62 | 312.79 |

```
ERROR: Max frequency for clock   'clk_eth': 155.57 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock   'clk_eth': 156.67 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'clk_eth': 180.12 MHz (PASS at 167.00 MHz)
```

So eth meets its aim on both grade-8 seeds, and is 153 to 157 MHz on
grade 7. The worst grade-7 paths are now a receive MAC path through a carry
chain on seed 1 (6.43 ns, 4.51 ns of routing, which its made-up cell names do
not tie to a line of the source), the engine's reply-valid into the
transmitter on seed 2 (6.38 ns, 4.88 ns of routing) and the receive slots'
block RAM output into the engine on seed 3 (6.52 ns, 1.48 ns of routing). A
DP16KD without its output register has 5.05 ns of clock-to-output on grade 7,
which leaves 0.94 ns of routing in a 167 MHz cycle, and the runs showed 1.3 to
1.6 ns even into a register that drives nothing else. So 167 MHz on grade 7
needs the RAMs' output registers (REGMODE "OUTREG") in the spies, the receive
slots and the reply slots. yosys never infers them, so the RAMs would have to
be instantiated, and the DP16KD model of the netlist testbench, which stops on
any mode but NOREG, would have to model the register. Neither was done.

The other clocks moved with the placement. The out clock on grade 7 fell from
156 to 166 MHz to 141 to 147 MHz, still above its aim. The worst receive clock
on grade 7, seed 1, now misses its aim: spy 2's capture state, from the
synchronized arm through nine LUTs into capture_state (8.13 ns, 5.79 ns of
routing), whose source did not change. The unit went from 4,926 LUT4, 501
CCU2C and 6,563 flip-flops to 4,906 LUT4, 494 CCU2C and 6,760 flip-flops, most
of the new flip-flops being the spies' third read registers (160).

Not checked: grade 7 beyond seeds 1 to 3, grade 8 beyond seeds 1 and 2, hold, the
routed delays of the crossings, the RGMII pins (stand-ins here), and the port
in the full image, so whether the transmitter path of the grade-7 image is
gone there is not known.

## Block RAM output registers on grade 7

The previous section left clk_eth at 153 to 157 MHz on grade 7, against the
aim of 167 MHz, with its worst paths starting at DP16KD outputs that have no
output register. Those RAMs now read through the cell's own output register
(`REGMODE "OUTREG"`), placed by hand in `control_block_ram` because yosys
never maps a register onto it. doc/control.rst, *Block RAM output registers*,
describes the cells and where the extra cycle went. nextpnr puts the
registered output at 0.86 ns after the clock on grade 7 and 0.74 ns on
grade 8, against 5.05 and 4.26 ns without the register. We took these figures
from a small design with one 36-bit cell, run out of context in both modes.

The synthesis, the stand-ins and the place-and-route command are those of
the previous section (`CORES` at 12, static placer, `--freq 167`,
`--speed 7` or `--speed 8`). As a baseline on this tree we reran grade 7
seed 1 on commit `8375b8a`, whose control port is the source of the previous
section's final row. The synthesis came out at the same 4,906 LUT4, 494 CCU2C
and 6,760 flip-flops, and every clock reached the same figure as recorded
there (eth 155.57, core 114.06, out 143.47, worst rx 123.08 MHz), so the other
seeds' "before" figures below are taken from that row.

With the output registers alone, grade 7 seed 1 gave 151.52 MHz for eth. The
RAM paths had left the report and logic paths of 6.2 to 6.8 ns took their
place, most of them inside the receive MAC, with 4 to 5.5 ns of routing each.
As before, we cut each run's worst eth path and ran again, on two seeds at a
time:

| Worst eth path | Fix |
|---|---|
| MAC: the two length-room compares from the field registers into the header check (6.60 ns) | the compares taken from registers that settle before the end mark |
| bus: the engine's address register through the page decode into the domain checks (6.68 ns) | the page decoded from the operation word as the engine loads the address |
| transmitter: the header position counter through the byte choice (6.41 ns) | a one-hot lane register beside the counter |
| MAC: the frame checks through the accept into the slot commit (6.38 ns) | the outcome registered with the checks |
| MAC: the arriving byte through the reserved-bit check into its enable (6.34 ns) | a flag of a clear low byte taken on arrival |
| MAC: the frame state into the enable of the 400-bit kept header (6.27 ns, 3.70 ns of routing) | the header shifted a cycle later from a registered enable |
| eth registers: the PHY reset start from the transmitter through the timer's zero compare (6.20 ns, 3.07 ns of routing) | the timer's zero kept as a register |
| MAC: the arriving byte through the UDP addend into the 28-bit sum (6.58 ns, and 6.02 ns on grade 8 seed 1) | the addend registered, the sum a cycle behind the bytes |
| MAC: the length byte through a 16-bit compare into the UDP byte-count flags (7.14 ns, 5.22 ns of routing) | compares with 6, 7 and 8 from flags taken on arrival |

The receive clock's miss on grade 7 seed 1 was spy 2's capture state, nine
LUTs from the synchronized arm. The capture side now forms every next value
for a cycle with and one without an arm and lets the arm pick last. The
first run with it had every receive clock at 175 MHz or more on grade 7. One
core path came up on the way (grade 7 seed 2, 103.97 MHz against 107): a far
end's request through the core bank's priority choice into the subtractor of
the steal window. The bank now works out the window of every requester beside
the choice.

Between runs whose changes were elsewhere, eth on grade 7 moved from 140 to
175 MHz, so each row of the table above was judged by its own path, not by
the figure. The eth figures of the intermediate sources on grade 7 were
151.52 (output registers alone), 149.68 and 156.10, 174.49 and 156.81,
160.57 and 157.78, 159.52 and 167.34, 162.50 and 161.34, 152.02, 146.24 and
164.99, and 147.91, 140.11 and 169.72 MHz, the last one with grade 8 at
174.09 and 163.16 MHz.

Results of commit `8375b8a` (before) and of commit `06bc1d0` (after), in MHz.
The aims are each clock plus a third.

| Clock | Aim | G7 seed 1 | G7 seed 2 | G7 seed 3 | G8 seed 1 | G8 seed 2 |
|---|---|---|---|---|---|---|
| clk_eth, before | 167 | 155.57 | 156.67 | 153.30 | 180.12 | 182.38 |
| clk_eth, after | 167 | 173.91 | 167.67 | 161.13 | 194.21 | 191.24 |
| clk_core, before | 107 | 114.06 | 115.75 | 114.53 | 123.27 | 143.25 |
| clk_core, after | 107 | 135.41 | 125.47 | 128.35 | 160.18 | 141.04 |
| clk_out, before | 133 | 143.47 | 140.71 | 146.95 | 172.21 | 174.25 |
| clk_out, after | 133 | 172.62 | 140.67 | 161.66 | 183.02 | 187.65 |
| clk_rx[0] to [3] worst, before | 133 | 123.08 | 135.76 | 144.65 | 161.66 | 153.40 |
| clk_rx[0] to [3] worst, after | 133 | 158.03 | 168.49 | 156.69 | 186.60 | 183.96 |
| eth_rxc, before | 167 | 256.08 | 271.00 | 272.85 | 305.62 | 312.79 |
| eth_rxc, after | 167 | 245.88 | 243.49 | 279.96 | 286.70 | 307.13 |

```
Info: Max frequency for clock   'clk_eth': 173.91 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_eth': 167.67 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock   'clk_eth': 161.13 MHz (FAIL at 167.00 MHz)
Info: 1.71 ns logic, 4.50 ns routing
```

So eth meets 167 MHz on grade 7 seeds 1 and 2 and on both grade-8 seeds, and
misses it on grade 7 seed 3 by 5.9 MHz. That path runs inside the
transmitter, from its state register through the choice of the next part's
length into the part counter `left` (6.21 ns, six LUTs), and it was not cut.
The worst eth paths of seeds 1 and 2 of grade 7 lie there too. We tried a
cut of it, with the part counter reloaded from a register that holds the next
part's length and the counting states as flags, and did not keep it: grade 7
seeds 1 and 3 gave 162.65 and 156.10 MHz with it, with worst paths in the
transmitter's other state logic and from the MAC's slot commit into the
engine. Every receive
clock meets its aim of 133 MHz on all five runs, as do core (107) and out
(133). The core clock is higher than before on every run but grade 8 seed 2,
and out is higher or level. eth_rxc stays far above its aim.

The unit went from 4,906 LUT4, 494 CCU2C and 6,760 flip-flops to 4,950 LUT4,
510 CCU2C and 6,610 flip-flops in the flattened synthesis, and nextpnr packs
it into 6,670 TRELLIS_COMB against 6,578. The flip-flops that left are the
fabric registers behind the spy and reply-slot RAMs (192), and the new ones
are the page decode, the header lane, the registered addends, flags and
enables. It still takes 25 DP16KD: the 20 of the spies and the 2 slot RAMs
now with the output register, and the 3 of the core counter bank without it.

On commit `06bc1d0` these pass: `python3 tests/run_all.py --only control
--jobs 2` (8 passed: the unit bench with the block RAM check on both models,
and the top cases `control_timeout`, `control_eth_reset`,
`control_eth_reset_cut`, `control_cluster_spy`, `control_counters`,
`control_requests` and `control_phy_reset`), `python3 tests/run_all.py --only
synth --jobs 1` (no latch, 50,421 LUT4 for the whole design), the lint, the
netlist cells check and the netlist smoke test, whose 2-core netlist has 22
DP16KD with `OUTREG`. The block RAM check failed on models whose outputs
ignore `OUTREG` and on one whose output register ignores `OCE`
(doc/control.rst, *Verification*). The spy's new capture logic was also run
against the previous one in lockstep, in a bench that was not committed,
with random arms, freezes, triggers, lock losses and capture resets for 3 ms
on both kinds of spy. Every status, capture state, write enable and read word
matched, and the same bench found 2,307 differences in a copy whose arm cycle
ignored a freeze.

Not checked: hold, the routed delays of the crossings, the RGMII pins
(stand-ins here), grade 8 seed 3 and seeds above 3, and the port in the full
image. The four-state run and the line coverage were not rerun. The eth figure moves by up to 34 MHz between sources whose changes
were elsewhere, so that grade 7 seed 3 misses, or that seeds 1 and 2 meet,
says little about another source or the full image.

## Part counter reload

In the routed 12-core image on grade 7 (`runs/full-size-grade8.md`, run 32,
commit `77ab2f8`) clk_eth reached 113.35 MHz against its 125 MHz clock. The
worst path ran from the transmitter's frame state through seven LUTs and the
decrement into its part counter `left` (8.82 ns, 7.11 ns of it routing):

```
  clk-to-q  0.46  0.46 Source u_control_port.mac_tx.choose_arp_TRELLIS_FF_DI_CE_..._TRELLIS_FF_Q.Q
     setup  0.00  8.82 Source u_control_port.mac_tx.left_CCU2C_A0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_A0_TRELLIS_FF_Q.DI
1.71 ns logic, 7.11 ns routing
```

The counter's next value was a case over the frame state with a different
length to load in each state. It now reloads from a register `left_load`,
which holds the length of the part after the one being sent and is set as
each part starts, and it stays at the preamble length while no frame is sent.
Its next value is the decrement, `left_load` or a constant, chosen by the
sign bit and one flag flop. This is the second cut of that path. The first
(*Block RAM output registers on grade 7*) was reverted.

The unit bench (`tests/unit/run_control.sh`) passes on Icarus and Verilator,
and fails in all three runs on a copy whose pad part is one byte too long.
The port was placed alone as in the previous sections (`CORES` at 12, static
placer, `--freq 167`) on the source of commit `e948e9f`, which also keeps
every synchronizer's flops apart in synthesis (6,639 flip-flops):

| Clock | Aim | G7 seed 1 | G7 seed 2 | G7 seed 3 | G8 seed 1 | G8 seed 2 |
|---|---|---|---|---|---|---|
| clk_eth | 167 | 151.86 | 167.20 | 153.23 | 199.92 | 186.43 |
| clk_core | 107 | 135.91 | 125.19 | 133.94 | 155.28 | 144.65 |
| clk_out | 133 | 166.47 | 157.01 | 165.81 | 180.90 | 186.25 |
| clk_rx[0] to [3] worst | 133 | 161.03 | 160.90 | 172.65 | 185.01 | 181.88 |
| eth_rxc | 167 | 271.00 | 238.04 | 247.52 | 308.36 | 286.37 |

The part counter is in no worst eth path. Grade 7 seeds 1 and 3 are below
the previous figures (173.91 and 161.13 MHz) and below the aim, on paths
elsewhere: seed 1 from the transmitter's state into the PHY reset start
(6.59 ns, 4.88 ns of routing), seed 3 from the core bridge's acknowledge into
the bus capture (6.53 ns, 4.61 ns of routing). As the previous section says,
the eth figure moves this much between runs whose changes were elsewhere, so
the change is judged by the in-context path it removes, and the full image
is the test.

In the full image of `runs/full-size-grade8.md`, run 34 (commit `e948e9f`),
grade 7 still missed, at 116.04 MHz. The worst eth path now ended at the new
`left_load`, five LUTs from the frame state, with a detour across the port:

```
  clk-to-q  0.46  0.46 Source u_control_port.mac_rx.arp_valid_..._TRELLIS_FF_CE_1.Q
   routing  2.31  3.53 Net ... (15,3) -> (38,18)
   routing  2.31  6.05 Net ... (38,18) -> (15,3)
     setup  0.00  8.62 Source u_control_port.mac_tx.left_..._CCU2C_S1_TRELLIS_FF_Q.DI
1.71 ns logic, 6.91 ns routing
```

(The names are yosys's, taken from nearby nets. The `src` attributes of the
two flip-flops in the routed netlist put them in the frame state block and in
the part counter block of `control_mac_tx.v`.) `left_load` was worked out
from the next state, at the end of each part. It is now decoded from the
present state a cycle late, as the length to load at the end of the part
being sent. Every part is at least two cycles long and `left` never starts a
part negative, so the counter never reads the value of the previous part.
The unit bench passes, and fails in all three runs on a copy whose FCS part
is one byte too long. The top case `control_requests` passes. Placed alone as
above, on commit `d94ce9d`:

| Clock | Aim | G7 seed 1 | G7 seed 2 | G7 seed 3 | G8 seed 1 | G8 seed 2 |
|---|---|---|---|---|---|---|
| clk_eth | 167 | 176.18 | 176.68 | 175.07 | 199.44 | 206.57 |
| clk_core | 107 | 123.50 | 137.46 | 126.37 | 142.19 | 161.89 |
| clk_out | 133 | 154.89 | 152.44 | 172.27 | 176.09 | 191.13 |
| clk_rx[0] to [3] worst | 133 | 156.91 | 143.68 | 167.14 | 191.61 | 175.72 |
| eth_rxc | 167 | 265.96 | 278.86 | 268.60 | 330.69 | 304.79 |

Every clock meets its aim on all five runs, and grade 7 seed 3 meets clk_eth
for the first time. This version has not been placed in the full image.
