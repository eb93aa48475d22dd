# Core out-of-context timing

`core_unit` alone, synthesized and placed out of context on the LFE5U-85F in CABGA554 at 107 MHz, which is the 80 MHz core clock plus a third. The ports are not timed in this mode, so only `clk_core` register-to-register paths count. The output RAM read port is the only `clk_out` logic, and it has no fabric path.

```sh
yosys -p "read_verilog -sv rtl/core/core_fetch.v rtl/core/core_grid.v rtl/core/core_centroid.v \
  rtl/core/core_engine.v rtl/core/core_unit.v; synth_ecp5 -nowidelut -top core_unit -json core_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 --json core_unit.json [--seed N]
```

The final version meets 107 MHz on grade 8 with placer seeds 1 to 4. Grade 7 reaches 105.8 MHz, which is above the 80 MHz clock but not a third above it.

| Version | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | Grade 8, seed 1 | Seeds 2, 3, 4 | Grade 7 |
|---|---|---|---|---|---|---|---|---|
| first complete core | 3,863 | 512 | 2,922 | 4 | 4 | 94.95 MHz | | |
| final | 3,899 | 471 | 2,771 | 4 | 4 | 107.77 MHz | 110.44, 117.23, 113.93 MHz | 105.84 MHz |

Both versions also use 25 TRELLIS_DPR16X4 for the two-entry descriptor and done tables. The synthesis log shows the block RAMs and multipliers inferred as intended:

```
mapping memory core_unit.u_engine.ring via $__PDPW16KD_
mapping memory core_unit.u_engine.tot_store via $__DP16KD_
mapping memory core_unit.out_ram via $__PDPW16KD_
mapping memory core_unit.slot_ram via $__PDPW16KD_
        4   DP16KD
        4   MULT18X18D
```

## Attempts

The design met timing after several structural changes. Each row below is one synthesis and place run on grade 8 with the default seed, and the path is the one the report gives as critical.

| Run | Change before the run | LUT4 | CCU2C | FF | Fmax | Critical path |
|---|---|---|---|---|---|---|
| 1 | first complete core | 3,863 | 512 | 2,922 | 94.95 | Blocked gain OR tree over 168 cells into the phase register and `capped` |
| 2 | gain test registered, the BLOCK state does the pick in the next cycle | 3,715 | 513 | 2,923 | 97.46 | selection chain borrow out into the `items_left` counter |
| 3 | counts updated from the registered read flag, flush counters loaded at the preparation cycle | 3,750 | 530 | 2,940 | 99.49 | five cascaded adders of the weight products |
| 4 | products split over two stages | 3,754 | 529 | 3,031 | 96.62 | centroid subtract, compare, increment and origin add in series |
| 5 | centroid correction and placement split over two stages | 3,753 | 525 | 3,108 | 107.50 | occupancy test: row decode and the 168-input AND-OR in one stage |
| 6 | cell decode moved into load stage A, T and cap into the done entry, window tests as bit tests, leaner centroid payload | 3,861 | 472 | 2,785 | 109.77 | gain OR tree into its single flop |
| 7 | gain registered per column | 3,812 | 471 | 2,792 | 103.87 | selection chain borrow out into the phase register |
| 8 | emptiness of S from an OR tree on the S flops | 3,847 | 470 | 2,792 | 107.82 | chain, then two LUTs to H |
| 9 | one-hot of the cell read rebuilt from the previous S | 3,918 | 470 | 2,792 | 104.94 | Blocked exit through five LUTs in each cell |
| 10 | pick controls kept as nets | 3,896 | 470 | 2,792 | 113.68 | load merge into the decode flops (seeds 2 and 3: 98.43, 103.80) |
| 11 | Blocked exit decoded in the grid, gain registered per pair of columns, per-cell set kept | 3,907 | 470 | 2,788 | 111.26 | load merge (seeds 2 and 3: 111.96, 109.69) |
| 12 | free-cell chain in two halves, registered not-empty flags for the merge | 3,884 | 471 | 2,791 | 113.07 | load merge (seeds 2 and 3: 118.95, 117.97; grade 7: 100.28) |
| final | ToT store collision logic removed, centroid delay lines as vectors | 3,899 | 471 | 2,771 | 107.77 | load merge (seeds 2, 3 and 4 above) |

Run 1 was limited by the Blocked phase. It ends in the first cycle that gains nothing, and the 168-cell gain test fed the phase register directly:

```
  clk-to-q  0.40   0.40 u_engine.u_grid.blocked_TRELLIS_FF_Q_141.Q
  ...
  setup    0.00  10.53 u_engine.capped_TRELLIS_FF_Q.CE
    2.38 ns logic, 8.16 ns routing
```

The fix keeps the cycle count. The gain is registered, and the BLOCK state does the pick (or the flush preparation) itself in the cycle after the last Blocked cycle. In run 6 the same tree into a single flop was still the worst path, so from run 7 it is registered per column, and from run 11 per pair of columns, which lets the exit test be one LUT.

Runs 2 and 7 were limited by the 168-bit selection chain, whose borrow out (5.3 ns of carry) fed counters and the phase register. The counts now take the registered read flag a cycle later, and the phase logic takes emptiness from a separate OR tree on the S flops. After that the chain drives only H and S, one LUT each. In run 8 it was still two LUTs to H because the one-hot also fed the R2 register. Run 9 rebuilds the one-hot a cycle later from the previous S, since the cell read is the only cell whose S drops.

Runs 10 and 11 were driven by seed spread. The same netlist gave 113.68, 98.43 and 103.80 MHz on seeds 1 to 3. The slow seeds routed the Blocked exit from the grid to the phase logic and back into every cell, and the mapper folded the pick controls into five LUTs per cell. Decoding the exit inside the grid and keeping the control nets fixed this.

The last change removed soft logic that yosys had put around the ToT store read to emulate read-first behavior. That logic had made the encode-to-store-address path critical on seed 3 (100.60 MHz). The store is never read and written in the same cycle, so the memory is marked `no_rw_check`.

The final worst path on seed 1 is the load merge. It goes from the input head through the window test of that head, the three-way select and the cell decode:

```
  clk-to-q  0.40   0.40 u_engine.u_input_head.entry0_TRELLIS_FF_Q_3.Q
  ...
  setup    0.29   9.28 u_engine.load_column_hot_TRELLIS_FF_Q_2.LSR
    2.88 ns logic, 6.40 ns routing
Info: Max frequency for clock 'clk_core': 107.77 MHz (PASS at 107.00 MHz)
```

On grade 7 the worst path is the readout loop itself, 5.1 ns of carry chain between two flop vectors:

```
  clk-to-q  0.46   0.46 u_engine.u_grid.sel_TRELLIS_FF_Q_64.Q
  carry    5.14
  setup    0.00   9.45 u_engine.u_grid.sel_TRELLIS_FF_Q_55.DI
ERROR: Max frequency for clock 'clk_core': 105.84 MHz (FAIL at 107.00 MHz)
```

## Open

The margin at grade 8 is thin on some seeds (107.77 MHz on seed 1) and comes mostly from routing. Every path above spends 6 to 7 ns of its 9.3 ns in routing.

The area does not fit the plan. Placement reports 5,233 TRELLIS_COMB (LUT4 plus two per CCU2C) and 2,771 flops for one core, against about 1,550 LUTs planned for a core and its centroid unit. The grid alone is 2,546 LUT4 and 170 CCU2C, about 15 LUTs a cell for H, S and B, the two spreads, the two chains and the load decode. Twenty-four such cores would need about 126,000 LUT sites, against the device's 83,640. This was not resolved here.

Not run: the routed full design, hold checks (not reported out of context) and any timing of the `clk_out` read port.

## Area reduction

One core placed as 5,233 LUT sites and 2,771 flops, so fourteen cores and the rest of the design do not fit the device. The target for one `core_unit` was at most 3,300 LUT sites and 1,800 flops, with 107 MHz kept on grade 8. Every version below gives the same output words, order, T and done timing as the first table's final version. Besides the core bench, each was run in lockstep against that version on random modules (up to 200 per run, with a cap of 64, 100 or 300 and with resets in mid traffic), comparing every port in every cycle. The grid with its carry cells was also checked as a synthesized netlist against its own RTL on 20,000 random cycles. The same commands as above were used, and LUT sites are the TRELLIS_COMB count after packing.

Most of the area was in the grid, about 17 LUT sites a cell. Two changes gave most of the saving. The pick now runs on the selection chain, so the free-cell chain and its 168-flop register are gone. A read cell keeps S for one cycle with H cleared, which marks it for the encode, so the copy of the previous S is gone too. The Blocked phase grows S instead of B, so one neighbor network serves both spreads. The candidate logic sits in the LUT of each carry cell, and the three wide OR tests (occupancy, any S and H, Blocked gain) run on short carry chains, four cells to a carry cell. Outside the grid, the centroid carries only the low 14 bits of X to its correction stage, and the readout pipeline carries a pass parity bit instead of the 18-bit origin.

| Run | Change before the run | LUT4 | CCU2C | FF | LUT sites | Grade 8, seeds 1, 2, 3, 4 |
|---|---|---|---|---|---|---|
| 0 | final version of the first table, rerun | 3,899 | 471 | 2,771 | 5,233 | 110.01, 110.44, 117.23, 113.93 |
| 1 | one chain for reads, pick and first leftover read, S grows the Blocked set, read marker | 3,508 | 385 | 2,436 | 4,662 | 99.52, 101.31 |
| 2 | grid phase flops decoded from the state, not from the next state | 3,486 | 386 | 2,436 | 4,642 | 101.25, 101.92 |
| 3 | occupancy, S-and-H and gain tests on carry chains | 2,915 | 512 | 2,436 | 4,335 | 92.95, 96.14 |
| 4 | Blocked load and grow as grid flops, centroid rest on 14 bits | 2,920 | 496 | 2,352 | 4,308 | 97.79, 97.26 |
| 5 | gain chain in two halves, pass parity instead of the origin | 2,955 | 495 | 2,289 | 4,345 | 101.90, 102.50 |
| 6 | edge load kept off the gain chain | 3,023 | 495 | 2,289 | 4,413 | 108.33, 100.46, 98.78 |
| 7 | early exit terms kept as nets | 3,016 | 495 | 2,289 | 4,406 | 107.90, 100.02, 102.95 |
| 8 | spread, grow and the flop inputs after the gain chain as placed LUTs | 2,930 | 495 | 2,289 | 4,320 | 97.07, 102.29, 106.78 |
| 9 | pick, first-leftover and flush-preparation flops copied per pair of columns | 2,953 | 495 | 2,298 | 4,343 | 107.32, 108.18, 105.54, 100.01 |
| 10 | Blocked-mode flop copied too (kept) | 2,938 | 495 | 2,302 | 4,328 | 104.56, 110.24, 108.10, 104.42 |
| 11 | first leftover cycle decoded from flops | 2,943 | 495 | 2,302 | 4,333 | 99.99, 102.67, 96.81, 103.16 |
| S | centroid and parity changes alone, on the old grid | 3,898 | 455 | 2,622 | 5,200 | 107.28, 113.47, 108.58, 102.41 |

Run 10 is the version in the tree. By module (synthesized without flattening) it is:

| Module | LUT4 | CCU2C | FF |
|---|---|---|---|
| `core_grid` | 1,568 | 210 | 526 |
| `core_engine` | 743 | 200 | 755 |
| `core_centroid` | 335 | 72 | 687 |
| `core_unit` | 184 | 14 | 133 |
| two `core_fetch` | 99 | 0 | 133 |

Run 1 showed the new timing problem. The pick flop now feeds the chain, so the Blocked gain test has to reach it in the same cycle. Runs 2 to 8 shortened that path, and by run 8 only one LUT follows each gain chain. Runs 9 and 10 copy the flops that drive all 168 cells. After that, no single path limits the core. On seed 1 it is the end of a cluster, from the S-and-H chain through the phase decode into a pick copy, and on seed 4 it is the load merge in the engine:

```
  clk-to-q  0.40   0.40 u_engine.u_grid.hit_TRELLIS_FF_Q.Q
  ...
  setup    0.00   9.56 u_engine.u_grid.g_copy[0].u_pick.M
    3.91 ns logic, 5.65 ns routing
ERROR: Max frequency for clock 'clk_core': 104.56 MHz (FAIL at 107.00 MHz)
```

Run 11 decoded the first leftover cycle from two flops instead of taking the chain's carry out into its copies. That put a LUT in front of the chain inputs and made every seed worse, so it was dropped.

## Open after the area work

The area target is not met. Run 10 is 4,328 LUT sites and 2,302 flops against 3,300 and 1,800. That is 17% fewer LUT sites and 17% fewer flops than before, enough for fourteen cores next to 18,000 LUTs of other logic (78,600 of 83,640), but not for sixteen. The floor of this structure is set by the grid. It still needs about 9 LUT sites a cell for the spreads, the next S, H and B, the read enable and the chain, plus about 2 for the encode and the OR tests. The engine and the centroid keep about 1,600 LUT sites and 1,440 flops, most of them in the load pipeline, the head buffers and the centroid's delay lines. Reaching 3,300 would need the centroid delay lines in distributed RAM (which costs LUT sites) or a different readout structure. Neither was tried.

Grade 8 at 107 MHz passes on placer seeds 2 and 3 and fails on seeds 1 and 4 (104.56 and 104.42 MHz). Run 0 passes all four seeds with this tool set, and run S, which leaves the grid alone, passes three. So a seed must be chosen for the core, and the near-critical paths (the cluster end into the pick copies, the load merge) need work before the core is packed sixteen times.

Not run: grade 7 for any run of this table, hold checks, and a full-design place and route. The netlist check covered the grid alone, because yosys has no simulation model for DP16KD and MULT18X18D.

## Second area reduction

The 12-core top level packs at 93 % of the logic cells and does not route, and one `core_unit` is about a twelfth of that. The target for this round was at most 3,600 LUT sites for one core (3,300 as a stretch), with the same output words, order, T and done timing in every cycle, no added cycle per hit, and 107 MHz on grade 8 with at least two of placer seeds 1 to 4. All runs below use `--placer static`, and LUT sites are the TRELLIS_COMB count after packing.

```sh
yosys -p "read_verilog -sv rtl/core/core_fetch.v rtl/core/core_grid.v rtl/core/core_centroid.v \
  rtl/core/core_engine.v rtl/core/core_unit.v; synth_ecp5 -nowidelut -top core_unit -json core_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 --placer static --json core_unit.json --seed N
```

The largest single item was the centroid's normalization. Its three barrel shifters (W and both numerators by the leading zeros of W) took about 210 LUTs. They are now multiplies by a one-hot `2^s` on three more multipliers, and the readout pipeline's shift-and-add products moved onto one multiplier as well, so the core uses 8 MULT18X18D instead of 4. That is 96 for 12 cores, as many as the 24 cores of 4 in `doc/budgets.rst`. The other changes trade LUTs for flops, which are not the limit, or drop logic that duplicated something already present:

- the column of the cell read comes from seven chain borrows instead of eight 42-input OR trees;
- the load write uses a pair-of-rows enable, which removes a LUT per cell;
- the descriptor and done tables use flops, and descriptor word 0 a four-record ring, instead of 25 distributed RAMs at six LUT sites each;
- the mark set is built by flop enables and a copy after the seed readout;
- the module position of a record is carried down the pipeline, so R6 no longer picks between origins;
- the flush reuses the items-left and cells-held counts, and the ready flags no longer wait for the count adders.

Every version below passed the core bench cases in Icarus. Runs 1 to 4 and 7 to 9 were also run in the lockstep comparison (`tb/core_lockstep.sh`, which builds the committed core under other module names and compares every port in every cycle), with caps of 64, 100 and 300 and the full cap, with and without resets in mid traffic. Runs 5 and 6 were only built on, not compared on their own.

| Run | Change before the run | LUT4 | CCU2C | FF | LUT sites | Grade 8, seeds 1, 2, 3, 4 |
|---|---|---|---|---|---|---|
| 0 | committed core (run 10 of the table above) | 2,938 | 495 | 2,302 | 4,328 | 105.42, 106.29, 100.33, 109.55 |
| 1 | normalization and products on multipliers, sign test for the correction, T counter one ahead, up-down counts on one adder | 2,696 | 476 | 2,351 | 4,028 | 110.36, 108.21 |
| 2 | descriptor ring and flop tables, pair-of-rows write enables | 2,720 | 478 | 2,473 | 3,936 | 104.68, 105.33 |
| 3 | four-bit column and ten-bit row differences, count flags without adders | 2,693 | 459 | 2,462 | 3,855 | 106.54, 102.62 |
| 4 | column from chain borrows, position carried instead of parity, flush counts reused, 12-bit T | 2,542 | 442 | 2,435 | 3,654 | 105.81, 107.27 |
| 5 | correction as carry in, inverted carry out straight into the first-leftover flops | 2,549 | 437 | 2,437 | 3,643 | 110.98, 104.81 |
| 6 | fetch flag, one write counter in the unit | 2,554 | 433 | 2,438 | 3,636 | 102.26 |
| 7 | mark set by flop enables | 2,514 | 429 | 2,478 | 3,584 | 105.00 |
| 8 | window test as a write enable flop of its own | 2,518 | 429 | 2,478 | 3,588 | 107.70, 109.37, 113.28, 110.77 |
| 9 | spill edge bits set by flop enables (kept) | 2,506 | 426 | 2,478 | 3,566 | 113.39, 113.78, 112.82, 111.79 |

Run 0 shows that the committed core misses 107 MHz on three of the four seeds with the static placer. Its worst paths are the ones the first round ended on: the chain into the first-leftover copies (seeds 1 and 4) and the load merge into the ready flags (seeds 2 and 3):

```
  clk-to-q  0.40   0.40 u_engine.u_spill_head.entry0_TRELLIS_FF_Q_9.Q
  setup     0.00   9.97 u_engine.left_ready_TRELLIS_FF_Q.DI
    2.66 ns logic, 7.30 ns routing
ERROR: Max frequency for clock 'clk_core': 100.33 MHz (FAIL at 107.00 MHz)
```

Runs 2 to 7 were limited by the same two paths, moving between them with the seed. Run 5 took the chain path down by one LUT, because the first-leftover flops now take the inverted carry out from one more carry cell, with the pick copy on their synchronous reset. Run 3 and run 8 shortened the load merge. In run 3 the ready flags are worked out from the count and its step rather than from the adder. In run 8 the window test no longer gates the 19 decode flops through their reset input. It goes into one enable flop, and the grid ANDs it into the pair enables, which had a spare input. After run 8 the load merge still ends the worst path on seeds 1 and 4, and the mark lookup of load stage B on seeds 2 and 3. Run 9 places differently again. Its worst path on seed 1 is the readout loop itself, from a pick copy through the chain into the next H, and on seed 2 the mark lookup. The run 8 report on seed 1 shows the load merge after the change:

```
  clk-to-q  0.40   0.40 u_engine.u_spill_head.entry0_TRELLIS_FF_Q_10.Q
  setup     0.00   9.28 u_engine.load_column_hot_TRELLIS_FF_Q.M
    2.02 ns logic, 7.27 ns routing
Info: Max frequency for clock 'clk_core': 107.70 MHz (PASS at 107.00 MHz)
```

Run 9 is the version in the tree. By module (synthesized without flattening) it is:

| Module | LUT4 | CCU2C | FF | Other |
|---|---|---|---|---|
| `core_grid` | 1,410 | 213 | 533 | |
| `core_engine` | 574 | 133 | 738 | 1 MULT18X18D, 2 DP16KD |
| `core_centroid` | 142 | 70 | 761 | 7 MULT18X18D |
| `core_unit` | 247 | 10 | 253 | 5 TRELLIS_DPR16X4, 2 DP16KD |
| three `core_fetch` | 149 | 0 | 201 | |

| | Run 0 | Run 9 |
|---|---|---|
| LUT sites | 4,328 | 3,566 |
| LUT4 | 2,938 | 2,506 |
| CCU2C | 495 | 426 |
| FF | 2,302 | 2,478 |
| TRELLIS_DPR16X4 | 25 | 5 |
| MULT18X18D | 4 | 8 |
| DP16KD | 4 | 4 |
| Grade 8 seeds passing 107 MHz | 1 of 4 | 4 of 4 |

The grid is now about 10.9 LUT sites a cell. Eight of them are per cell: the two spread steps, the candidate, the chain, the next S, the clear term, the next H, and one site for the two OR chains. About one more is the pair enables with the occupancy chain, and the rest is the row encode, the edge logic and the phase flops. We found no further per-cell saving within this structure.

The centroid arithmetic was checked again with `rtl/core/check/centroid_check.c`, which now mirrors the multiplier normalization and the sign test. It passes all 97,583,808 quotients, and it fails when one table entry is changed (entry 0 from 504 to 440 gives 2,762,453 quotients more than one low). The grid with its hand-set carry cells was checked as a netlist against its RTL with `tb/core_grid_netlist.sh` on 20,000 random cycles, and the check fails when the occupancy INIT is swapped. The lockstep comparison fails when the centroid correction is removed.

The version in the tree passes every `core` and `core_reset` case in Icarus and in Verilator, and the top-level cases `smoke`, `hand_reset_core` and `mix_short` in Verilator. The four-state run of the top level (`tests/unit/run_four_state.sh`) shows no unknown control level, and the planted fault in `core_grid.v` (`flow/mutate.py check --id F4`) is still caught. In lockstep against the committed core it passed six runs of 100 or 200 modules (caps of 64, 100 and 300 and the full cap, five of them with resets in mid traffic), with no cycle of write skew, and the last run also compared the `clk_out` read port in every cycle.

Each core is 762 LUT sites smaller, so 12 cores save about 9,100. Applied to the 12-core top level that packed at 93 %, that is about 82 % of the logic cells, but that run was not repeated here. With 8 multipliers a core, the device holds at most 19 cores by multipliers, against 39 with 4. The multipliers can be traded back one use at a time. By estimate from the synthesis runs, the normalization of W is worth about 35 LUT sites, that of the two numerators about 170 and the readout products about 90.

In context, the committed top level with this core and a pool of 2 cores (`flow/flow.py synth --cores 2`, then `pnr --seed 1` on grade 8) meets every clock and prints no hold violation. It packs at 29,765 LUT sites with 16 MULT18X18D, and `clk_core` reaches 80.37 MHz, limited by a path from a hit decoder into the event unit's dispatch, outside the core:

```
Info: Max frequency for clock              '$glbnet$clk_core': 80.37 MHz (PASS at 80.00 MHz)
```

With the default heap placer, run 9 reaches 111.86 and 112.70 MHz on seeds 1 and 2. Grade 7 was run for the first and last versions only, on seed 1 with the static placer: 93.18 MHz for run 0 and 96.27 MHz for run 9, both short of 107 MHz.

Not reached: the stretch target of 3,300 LUT sites. Not run: grade 7 on the other seeds and versions, the heap placer on seeds 3 and 4, hold checks out of context (nextpnr does not report them there), a 12-core place and route, and the full-rate capacity run. The cycles per hit cannot have changed, because T and the done timing stayed identical to the committed core in every lockstep run.

## Cycle cap of 256

The cycle cap came down from 2,048 to 256 cycles for the link-loss closure (doc/budgets.rst, "Link-loss closure"). With the old cap, `cap_due` was bit 11 of the 12-bit cycle counter. A cap of 256 is no single bit of a counter that must reach 771, so `cap_due` is now a flop set as the counter passes 255, and the counter is 10 bits. The commands are those of the second area reduction, on the committed core of main and on this one, with the same tools.

| | main, cap 2,048 | cap 256 |
|---|---|---|
| LUT4 | 2,506 | 2,502 |
| CCU2C | 426 | 425 |
| FF | 2,478 | 2,473 |
| LUT sites (TRELLIS_COMB) | 3,566 | 3,560 |
| Static placer, seeds 1 to 4 | 113.39, 113.78, 112.82, 111.79 MHz | 109.28, 109.29, 105.19, 111.40 MHz |
| Heap placer, seeds 1 and 2 | 111.86, 112.70 MHz (run 9) | 114.80, 113.87 MHz |

```
Info: Max frequency for clock 'clk_core': 109.28 MHz (PASS at 107.00 MHz)
ERROR: Max frequency for clock 'clk_core': 105.19 MHz (FAIL at 107.00 MHz)
Info: 2.99 ns logic, 6.52 ns routing
```

The main core gave exactly the recorded figures of run 9 again. The new core is 6 LUT sites smaller. With the static placer it passes 107 MHz on seeds 1, 2 and 4 and misses on seed 3 at 105.19 MHz, where the worst path runs from `last_origin_row` through the load merge (`lb_from_spill`) into `lc_hit`, 6.52 of 9.51 ns in routing. None of the worst paths on the four seeds touches the cap logic. They are load pipeline paths that placement has spread out. Two other encodings of the same check, run only to see the spread, gave 103.44 and 112.87 MHz (an offset counter whose top bit is the cap) and 108.27 and 103.32 MHz (a compare on the counter) on seeds 1 and 2. So the loss on the static placer is a placement effect of a changed netlist, and the heap placer does better than before on both seeds that it ran.

The core in the tree passes every `core` and `core_reset` case in Icarus. In lockstep against the core of main (`tb/core_lockstep.sh main`, 200 modules each) it matched every port in every cycle with caps of 64, 256 and 300, and of 100 with resets in mid traffic.

Not run: grade 7, the heap placer on seeds 3 and 4, the unit cases in Verilator, and a place and route of the top level with this core.

## Cycle cap of 512

The cap went up again from 256 to 512 cycles, because 256 stopped a tenth of the mix's modules (runs/model-mix.md, "Cycle cap"). The counter is now 11 bits, and `cap_due` stays a flop of its own, set as the counter passes 511. The commands are those above, with the static placer on seeds 1 to 4.

| | main, cap 2,048 | cap 256 | cap 512 |
|---|---|---|---|
| LUT4 | 2,506 | 2,502 | 2,508 |
| CCU2C | 426 | 425 | 426 |
| FF | 2,478 | 2,473 | 2,476 |
| LUT sites (TRELLIS_COMB) | 3,566 | 3,560 | 3,568 |
| Static placer, seeds 1 to 4 | 113.39, 113.78, 112.82, 111.79 MHz | 109.28, 109.29, 105.19, 111.40 MHz | 109.08, 112.20, 109.53, 115.23 MHz |

```
Info: Max frequency for clock 'clk_core': 109.08 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk_core': 112.20 MHz (PASS at 107.00 MHz)
Info: 2.12 ns logic, 7.05 ns routing
```

The core meets 107 MHz on all four seeds and is 2 LUT sites larger than that of main. The worst path on seed 1 runs from the phase register (`state`) through the module start logic into the reset of the `touched` flops, on seed 2 through the load merge from `left_head` into `load_column_hot`, on seed 3 from the grid's `hit` into a copy flop, and on seed 4 from `lb_hit` into `lc_hit`. None of them starts or ends at `cycle_count` or `cap_due`. The seed 3 miss of the cap of 256 is gone, which fits the reading that it was a placement effect.

The core passes every `core` and `core_reset` case in Icarus. In lockstep against the core of main (`tb/core_lockstep.sh main`, 200 modules each) it matched every port in every cycle with a cap of 512 on seed 1 (63 modules capped, largest T 769) and with a cap of 100 and resets in mid traffic on seed 2 (115 capped, 5 resets).

Not run: the heap placer, grade 7, the unit cases in Verilator, and a place and route of the top level with this core.

## Early start

Commit `2ff087b` lets the engine start once the first hit of a module is in
its slot (`doc/core_rtl.rst`, *Input slots*), which adds an 8-bit zero test in
front of the slot's ready flop. The core was synthesized and placed alone
again with the commands above, static placer, seeds 1 and 2 of grade 8:

| Seed | Cap of 512 | With the early start |
|---|---|---|
| 1 | 109.08 MHz | 109.76 MHz |
| 2 | 112.20 MHz | 113.31 MHz |

The core places as 3,585 LUT sites (3,568 before). Both seeds still meet
107 MHz. The worst path of seed 1 now runs from `lb_hit`
through the spill merge's carry chain, 2.48 ns of logic and 6.63 ns of
routing, and does not pass through the ready flag. Seeds 3 and 4 were not
rerun.

## Grid area

The 12-core image packs at 82 % of the logic cells and routes on few seeds,
with most of the congestion inside the grids. A synthesis of `core_unit`
without flattening put the grid at 1,410 LUT4 and 213 CCU2C, more than half of
the core, so this round went through the grid cell by cell. Each idea was
measured with that synthesis first and kept only if it saved LUTs. The core
was then placed alone with the commands of the second area reduction (static
placer, 107 MHz). Runs 0 to 2 and 7 are commits, the others were tried on the
way.

```sh
yosys -p "read_verilog -sv rtl/core/core_fetch.v rtl/core/core_grid.v rtl/core/core_centroid.v \
  rtl/core/core_engine.v rtl/core/core_unit.v; synth_ecp5 -nowidelut -noflatten -top core_unit; stat"
```

Three changes were kept:

- The next H of a cell is two placed LUTs, the read term and the write select.
  The mapper had put the write select into a LUT of its own in many cells.
- The edge cells of the Blocked load lost their own term in the next S. A top
  or bottom cell has no neighbor above or below, so its column spread takes a
  flop holding the edge bit of its column, and the row neighbors' spread
  covers the two adjacent columns. A right column cell takes the OR of its
  three edge bits on the grow input that has no right neighbor. The flops are
  set only for the first Blocked cycle, when S is empty.
- The read LUT of each cell drives a read mark flop, so the row encode and the
  edge touch test take one input per cell instead of S and not H. This needs
  the read term without the Blocked flag, so the Blocked exit now clears S
  through the flops' reset and drops the B copy in the same cycle. S is then
  empty in every pick. The grid gains 168 flops, which are not the limit.

| Run | Change before the run | LUT4 | CCU2C | FF | LUT sites | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seed 1 |
|---|---|---|---|---|---|---|---|
| 0 | committed core (early start), rerun | 2,513 | 430 | 2,476 | 3,585 | 109.76, 113.31 | 97.60 |
| 1 | next H as two placed LUTs | 2,485 | 430 | 2,476 | 3,557 | 109.46, 107.62 | 91.88 |
| 2 | edge loads on the spare spread and grow inputs | 2,440 | 430 | 2,512 | 3,512 | 110.93, 110.95, 111.96, 109.03 | 95.77 |
| 3 | read mark flops, S cleared at the Blocked exit | 2,378 | 430 | 2,680 | 3,450 | 105.30, 106.16, 106.97, 109.49 | 95.88 |
| 4 | run 3 with the phase flops copied per column | 2,383 | 430 | 2,696 | 3,455 | 102.51, 105.69, 107.20, 99.19 | |
| 5 | run 3 with the edge load flops set from the seed phase | 2,378 | 430 | 2,680 | 3,450 | 107.28, 106.94, 108.70, 109.39 | |
| 6 | run 5 with the phase flops copied per column | 2,388 | 430 | 2,696 | 3,460 | 106.43, 108.20, 106.53, 109.31 | |
| 7 | run 5 with the read term on input D of the next H (kept) | 2,378 | 430 | 2,680 | 3,450 | 108.21, 110.53, 109.28, 109.37 | 90.50 |

LUT4, CCU2C and FF are from the flattened synthesis, LUT sites are the
TRELLIS_COMB count after packing. Run 0 gave exactly the recorded figures of
*Early start* again. On seed 2 of grade 7, run 0 reaches 97.26 MHz and run 7
92.21 MHz.

Run 3 lost the margin on grade 8. Its worst path is the readout loop, from a
first-leftover copy through the candidate LUT, the chain and the read LUT into
the next H of a cell at the end of the chain. Copying the phase flops per
column (runs 4 and 6) did not help. In run 4 the worst path was a new one,
from the S-and-H chain through `block_next` in the engine to the reset of the
edge load flops:

```
  clk-to-q  0.40   0.40 u_engine.u_grid.hit_TRELLIS_FF_Q_1.Q
  setup     0.29  10.08 u_engine.u_grid.g_spread_column[0].g_spread_row[20].below_TRELLIS_FF_Q.LSR
    4.38 ns logic, 5.70 ns routing
ERROR: Max frequency for clock 'clk_core': 99.19 MHz (FAIL at 107.00 MHz)
```

Run 5 takes that reset from a decode of the phase register and the chain
output in the grid, which the first Blocked cycle follows exactly. Run 5 then
missed by 0.06 MHz on seed 2, again on the readout loop:

```
  clk-to-q  0.40   0.40 u_engine.u_grid.g_copy[0].u_left.Q
  setup     0.00   9.35 u_engine.u_grid.hit_TRELLIS_FF_Q_159.DI
    5.73 ns logic, 3.62 ns routing
```

Run 7 puts the read term on input D of the next-H LUT, the fastest LUT input,
and passes all four seeds. Its worst paths on seeds 1 and 2 are in the
engine's load merge, mostly routing, and no longer in the grid:

```
  clk-to-q  0.40   0.40 u_engine.u_spill_head.entry0_TRELLIS_FF_Q_13.Q
  setup     0.00   9.24 u_engine.load_row_pair_TRELLIS_FF_Q.M
    2.19 ns logic, 7.05 ns routing
Info: Max frequency for clock 'clk_core': 108.21 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk_core': 110.53 MHz (PASS at 107.00 MHz)
```

By module, without flattening:

| Module | LUT4 before | LUT4 after | CCU2C | FF before | FF after |
|---|---|---|---|---|---|
| `core_grid` | 1,410 | 1,277 | 213 | 533 | 737 |
| `core_engine` | 571 | 577 | 133 | 738 | 738 |
| `core_centroid` | 142 | 142 | 70 | 761 | 761 |
| `core_unit` | 249 | 249 | 10 | 253 | 253 |
| three `core_fetch` | 149 | 149 | 0 | 201 | 201 |

The grid is now about 10.1 LUT sites a cell. The row encode went from 118 LUTs
to 71 and the touch test from 62 to 40. Two other ideas were measured and
dropped: the candidate and the next S as placed LUTs (5 LUT4 more), and the
top and bottom touch bits from the column thermometer (1 LUT4 fewer, before the
read marks). We found no way to drop the candidate LUT. The chain LUT would
need H, S, B and two mode bits, because the read, the pick, the first leftover
cycle and the Blocked phase each need a different chain input.

Each kept version passed the grid netlist check (`tb/core_grid_netlist.sh`,
20,000 random cycles) and every `core` and `core_reset` case. Runs 2 and 7 were
run in lockstep against the core of main (`tb/core_lockstep.sh main`, 200
modules each), run 2 with the full cap and caps of 64 and 100, run 7 also with
a cap of 300, both with resets in mid traffic in one or two of the runs. Run 7
also ran with a cap of 256 and once more with the full cap and resets. They
matched every port in every cycle. The core cases fail when S is
left set at the Blocked exit (32 errors in `mix_small`, 11 in `adversarial`),
and the lockstep run stops on the engine's edge check when the top and bottom
edge loads are swapped. The final version also passes lint and the four-state
run of `smoke` (`tests/unit/run_four_state.sh`), the planted fault F4 is still
caught, and the top-level cases `smoke`, `mix_short`,
`hand_stall`, `hand_cap_clock_loss`, `silent_link_full_rate`, `cap_loss`,
`hand_reset_core` and `reserve_core` pass in Verilator.

Each core is 135 LUT sites smaller, about 1,600 for 12 cores. Grade 7 fell
from 97.60 and 97.26 MHz to 90.50 and 92.21 MHz on seeds 1 and 2. On seed 2 the
worst path is the readout loop, on seed 1 the load merge, both still above the
80 MHz core clock but further from a third above it.

Not run: the heap placer, grade 7 on seeds 3 and 4, hold checks out of
context, a place and route of the 12-core image with this core, and the
full-rate capacity run. T and the done timing cannot have changed, because
they matched the core of main in every lockstep cycle.

## First-leftover copies on the core reset

In the routed 12-core image of `runs/full-size-grade8.md`, run 32, the worst
core-clock path of all three jobs starts at a first-leftover copy of a grid
(`g_copy[k].u_left`) placed far from that grid. Each copy had the inverted
pick copy on its synchronous reset. An ECP5 logic tile has one reset net for
all its flops, and nextpnr places flops with different reset nets in different
tiles, so each copy needed a tile with no other flop in it. At 83 % of the
logic cells such tiles were far from the grids.

The copies now take the core reset, like the other phase flops, and one LUT
per copy ANDs the chain's inverted carry with the pick copy on their data
input. The function is the same. This puts a LUT between the chain and the
copies, the step that *Second area reduction*, run 5, had taken out. The core
was placed alone with the commands of *Grid area* (static placer, 107 MHz) on
commit `3ee13ee`:

| Version | LUT sites | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seed 1 |
|---|---|---|---|
| *Grid area*, run 7 | 3,450 | 108.21, 110.53, 109.28, 109.37 | 90.50 |
| copies on the core reset | 3,444 | 102.12, 111.92, 110.41, 106.73 | 95.66 |

Seeds 1 and 4 miss 107 MHz. On seeds 1 and 3 and on grade 7 the worst path is
the readout loop, from a first-leftover copy through the candidate LUT, the
chain and the read LUT into the next H (9.79 ns on seed 1, 5.71 ns of it
logic). On seed 4 it is the new path, from a pick copy through the chain and
the new LUT into a first-leftover copy (9.37 ns). On seed 2 it is in the
engine, from the phase register into `ring_forward`. All are above the 80 MHz
core clock.

The grid netlist check (`tb/core_grid_netlist.sh`, 20,000 random cycles)
passes with the change and fails with the new LUT set to OR instead of AND
(11,106 mismatches). The behavioral model of the copies is unchanged, so the
core and top-level cases run the same code as before.

The same reading of run 32's placement found more flip-flops alone on a reset
net. 623 flip-flops of the image sit on reset nets with at most four
flip-flops, and 114 of them lie more than 15 tiles from the mean of the cells
they drive: 33 first-leftover copies and about 80 of the engine's load decode
flops (`load_row_pair`, `load_column_hot`). The RTL gives those no reset.
Synthesis turned the one-hot shift into a synchronous reset of each flop, each
from a net of its own. Written as one compare per bit, the decode keeps its
flops off the reset input, and a core has 15 flip-flops on such nets instead
of 34, for 11 LUT4 more. Placed alone as above, on the source of commit
`657d80c` before its compares were given explicit widths (the synthesis of
both has the same 2,383 LUT4, 2,712 flip-flops and 15 flip-flops on small
reset nets):

| Version | LUT sites | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seed 1 |
|---|---|---|---|
| decode as compares | 3,455 | 107.91, 108.92, 102.55, 109.33 | 95.51 |

Seed 3's worst path is the readout loop from a first-leftover copy (9.75 ns).

## Registered module ready

With the two changes above, the worst core-clock path of all three jobs of
`runs/full-size-grade8.md`, run 33, runs from the engine's phase register
through `last_cycle` to `module_end`, out to the start test `begin_module`
and back into the engine's resets. The start test's LUT sits beside the
core's slot and done-queue flops, which the placer pulls toward the dispatch
bus, 40 rows or more from the engine:

```
  clk-to-q  0.40   0.40 pool[10].u_core_unit.u_engine.state_TRELLIS_FF_Q_1.Q
   routing  2.84   7.95 pool[10].u_core_unit.module_end (90,74) -> (78,29)
   routing  2.84  10.96 pool[10].u_core_unit.u_engine.begin_module (78,29) -> (94,71)
     setup  0.29  13.64 pool[10].u_core_unit.u_engine.touched_TRELLIS_FF_Q_6.LSR
2.30 ns logic, 11.34 ns routing
```

The engine now takes `module_ready` from a flop of its own, set from the next
values of the slot-ready, start-slot and queue-count flops, so the start test
has only engine inputs. A simulation check stops the run if the flop ever
differs from the value formed from the flops themselves. It stopped at once
on a copy that left the done handshake out of the next queue count. The core
ran in lockstep with the core of commit `bf9c8e6` (`tb/core_lockstep.sh`) on
six runs of 200 or 300 modules, with the full cap and caps of 64, 100 and 300,
four of them with resets, and matched every port in every cycle. Every `core`
and `core_reset` case and the top cases `reserve_core` and `hand_reset_core`
pass. Placed alone as above:

| Version | LUT4 | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seed 1 |
|---|---|---|---|
| decode as compares | 2,383 | 107.91, 108.92, 102.55, 109.33 | 95.51 |
| registered module ready | 2,405 | 103.87, 108.64, 107.18, 107.09 | 90.99 |

The worst path of seed 1 and of grade 7 is the load stage, from `lb_hit` into
`lc_hit`, mostly routing. This change has not been placed in the full image.

## Registered hit count and slot

In run 36 of `runs/full-size-grade8.md` the worst core path still ran from
the engine's phase register through `module_end` to the start test and back
into the engine's resets, with the start test's LUT at (98,41), 30 rows from
the engine. Its other loads are the start selects of the input, fetch and
item counts, whose data came from the slot table's read multiplexer
(`slot_hits[start_slot]`) beside the slot flops. So the engine now also takes
the next module's hit count and slot from flops of their own, loaded from the
hit count at the next start pointer and from the next start pointer. The slot
copy carries `keep`, because synthesis would otherwise merge it with
`start_slot`. Two simulation checks compare them with the table, and each
stopped the lockstep run at once on a copy that read the wrong slot. The core
ran in lockstep with the core of commit `29dde56` on the same six runs as
above and matched every port in every cycle, and every `core` and
`core_reset` case and the top cases `reserve_core` and `hand_reset_core`
pass. Placed alone:

| Version | LUT4 | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seed 1 |
|---|---|---|---|
| registered module ready | 2,405 | 103.87, 108.64, 107.18, 107.09 | 90.99 |
| registered hit count and slot | 2,393 | 109.64, 105.00, 105.92, 106.28 | 96.60 |
| item count flags | 2,396 | 109.58, 105.29, 106.16, 104.45 | 94.36 |

The worst paths of grade 8 are the grid's selection ripple, from a
first-leftover copy or a hit flop into the chain, and that of grade 7 the
left-queue head into the spill-ready count.

The start test also waited for two 9-bit compares of the item count
(`items_left` at 0 and at 1) inside `last_cycle`. Both are now flops,
`items_none` and `items_one`, loaded at the start from the hit count and
stepped with the count, and a simulation check compares them with the count in
every cycle. It stopped the lockstep run at once on a copy that loaded
`items_one` from a compare with 3 instead of 2. The same six lockstep runs
against the core of commit `5356502` matched every port in every cycle, and
the `core`, `core_reset`, `reserve_core` and `hand_reset_core` cases pass.
Alone the change is within the seed spread (last row above), because the
start test is not the worst path out of context. Runs 38 and 39 place the
two versions in the 12-core image.

## Engine and unit apart

Run 38 of `runs/full-size-grade8.md` placed the registered hit count, and
the worst core path of all three grade-8 jobs was still the start loop, now
out to the unit's flops and back (74.68, 68.82 and 66.19 MHz). The unit's
slot and done-queue flops sit near the dispatch bus, 30 to 50 tiles from the
engine, and three nets still spanned both. `module_end`, the engine's
last-cycle test, fed the slot flops. The cycle count fed the done queue's T
entries, so its flops and their reset went out there too. And the start test
fed `module_start`, whose loads are all in the unit. A LUT whose nets already
span both places costs the placer the same wherever it sits, so the start
test was placed beside `module_ready` at the unit.

The unit now takes the module's end, T and cap flag from engine flops a cycle
after the last cycle, and frees the slot then. The done entry is still
written before its module's first word can arrive, and the next module's
start cannot move `queue_start` before that write. The start flag for the
unit is formed from a second ready flop, so the engine's start test drives
only engine logic. Every copy has `keep` on its always block. With `keep` on
the register alone synthesis still merged the two ready flops, and the end
copy with `end_marker`. The slot copy of the previous section was not merged,
because its input is formed differently from that of `start_slot`. A
simulation check stops the run if the two start tests ever differ, and it
stopped the lockstep run at once on a copy whose ready flop ignored the done
queue.

Because the slot is freed a cycle later, `in_slot_free` and `in_idle` can rise
a cycle after those of the previous core. `tb/core_lockstep.sh` with
`LATE_END=1` allows exactly that, for one cycle at a time, and still compares
every done record and output word. It failed on a copy that freed the slot
two cycles late. The six lockstep runs against the core of commit `68ee786`
pass in that mode, and the `core`, `core_reset`, `reserve_core` and
`hand_reset_core` cases pass. Placed alone:

| Version | LUT4 | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seed 1 |
|---|---|---|---|
| item count flags | 2,396 | 109.58, 105.29, 106.16, 104.45 | 94.36 |
| end, T and cap registered | 2,391 | 106.60, 107.57, 105.57, 108.64 | 89.06 |
| and the start copy | 2,400 | 104.68, 103.06, 103.93, 109.30 | 92.69 |

The worst paths are the load stage and the grid, as before. Run 40 places
this core in the 12-core image.

## Data flops on the core reset

In the 12-core image the legaliser leaves some flip-flops 20 or more tiles
from every cell they connect to, for example `last_origin_row` of core 4 at
(51, 84) with all its neighbours near (3, 35) on grade 8 seed 3 of run 41,
where it starts the worst core path inside a core (12.87 ns). Every
flip-flop of an ECP5 logic tile shares one LSR net, and about half of a
core's flip-flops had no reset, so they could not share tiles with the
other half. Commit `a96e74b` gives every clk_core data flip-flop of the core
the core reset, except the memories (slot RAM, ring, ToT store, descriptor
ring, output RAM), their read registers and the clk_out registers. Five
clears of a constant that yosys had turned into private LSR nets
(`record_count`, `r4_place_row[9]`, `r2_mode`, the centroid's input word and
`out_word[7:4]`) are written as gates. Two private LSR nets on critical paths
stay (load stage B's position on `first_load`, three state bits on
`begin_module`), and yosys moves the reset of the kept copy pairs, the
`write_phase` encoding and the centroid's seed table into their D logic.

| `core_unit` alone | LUT4 | TRELLIS_FF | LSR nets | clk_core flip-flops without LSR |
|---|---|---|---|---|
| before | 2,400 | 2,739 | 21 | 1,503 |
| after | 2,430 | 2,739 | 13 | 16 |

CCU2C (430), DP16KD (4), TRELLIS_DPR16X4 (5) and MULT18X18D (8) are
unchanged. Placed alone:

| Version | Grade 8, seeds 1, 2, 3, 4 | Grade 7, seed 1 |
|---|---|---|
| before | 104.68, 103.06, 103.93, 109.30 | 92.69 |
| after | 108.94, 106.30, 107.91, 107.14 | 94.90 |

After the change the worst path of every run is the grid's `u_left` into a
cell's hit flag. The strict lockstep bench against the previous core passes
on seeds 1 to 6 (400 modules, cap 512, 5 resets), and it failed at once on a
copy with two `r2_mode` encodings swapped. The `core` checks of
`tests/run_all.py` pass. Out of context the die is nearly empty, so these
runs cannot show the placement effect this change is for. Run 43
(`runs/full-size-grade8.md`) places it. The change was taken off main again
(commit `a927c09`) because run 43 had not finished routing its committed seed
when main was last updated, while run 42 without it meets the release rule.
It went back on main as commit `f571379` once run 43's seeds 1, 3 and 4 had
met every clock, and it is part of the RTL of runs 44 to 47.

## Take selects among flop values

In the 12-core image the worst core-clock endpoints of every grade-7 job of
runs 46 and 47 included an engine path from a queue head's entry into the
queue counts or the load decode. The path runs through the compare of the two
heads' double columns (a carry chain), the merge choice, then the count's
adder chain or the take_place mux and the decode, and the count flops were
often placed tens of rows from the core. The engine now forms each count's
value less one and plus one, and each head's decoded position (with the first
hit of a pass folded in), before the choice is known, so the choice only
selects. In the synthesized core the take reaches the count flops' clock
enable after one carry chain, where it reached their data input after two.

Same commands as *Grid area* (static placer, 107 MHz), on main (`b4fe41a`)
and on the change (`a783832`):

| Version | LUT4 | CCU2C | TRELLIS_COMB placed | Grade 8 seed 1 | Grade 8 seed 2 | Grade 7 seed 1 |
|---|---|---|---|---|---|---|
| before | 2,434 | 430 | 3,506 | 100.94 | 109.27 | 96.76 |
| after | 2,498 | 440 | 3,598 | 105.74 | 107.64 | 96.55 |

Out of context the worst path of all six runs is the grid's chain from a
`g_copy` pick or first-leftover flop into a cell's hit flag, so the change
shows no gain here, where the core is compact. It is for the full image.
`formal/equiv.sh` with `BOXES=formal/core_grid_box.v` proves the engine
equal to the one before (1,716 cells) and fails with 32 unproven cells on a
copy whose count step swaps its two sums. The strict lockstep bench against
main passes on seeds 1 to 6 (400 modules, cap 512, 5 resets). Not run:
grade 7 seeds 2 to 4 and hold out of context. The change was placed in the
full image with run 49 (`runs/full-size-grade8.md`) and taken off main again,
because that run had not met the release rule when main was last updated.
