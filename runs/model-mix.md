# Model mix: cycles per hit, split clusters and latency

We ran the reference model on 1,000 events of the model's mix at seed 1. That is
64,000 modules and 1.6 M hits, sent at full rate on four links. The run gives the
core's cycles per hit, the split clusters against whole-module grouping, the
latency tail through the design, and the cost of every adversarial module. Each
run takes about four minutes.

The core's cycle cap is 512 cycles, set by the link-loss closure at the output
pins (doc/budgets.rst, "Link-loss closure"). The figures below are for that cap
unless a row names another.

```
PYTHONPATH=model python3 -m schedclust report
PYTHONPATH=model python3 -m schedclust report --cap 384
PYTHONPATH=model python3 -m schedclust report --events 300 --slots 3 --cores 24
```

The first command produced every figure below except the other caps and the
pool comparison. The cap of 384 comes from the second. The pool comparison
comes from the last one, with `--slots` and `--cores` set as in each row. The
defaults are seed 1, 1,000 events, a stressed run with a capped module every
10th event, 24 cores with two slots each, and a reserve of one core. The
assumptions of the timing model are in doc/model.rst, "Full-rate timing".

The rows for the caps of 256 and 2,048 are from the earlier runs of this
record at commit 6731c62, where 256 was the default cap and 2,048 was given
with `--cap 2048`. They were not repeated, because only the model's default
cap has changed since, and `--cap` sets the cap of every part of the run.

## Cycles per hit

```
| Hits per module, mean and standard deviation | 25.05, 21.3 |
| Cycles per hit (sum of T over sum of hits) | 4.938 |
| Pool capacity, 24 x 80 MHz / cycles per hit | 388.8 M hits/s (gate 192) |
| Module T, median, 99th percentile, largest | 97, 497, 647 |
| Modules that reached the cap, of all modules and of all hits | 553 (0.86 %), 3.92 % |
```

The mix costs 4.94 cycles per hit, so 24 cores at 80 MHz give 388.8 M hits/s,
about twice the 192 M hits/s gate. The reference design estimated roughly 10
cycles per hit (A Multi-Core FPGA-based Clustering Algorithm for Real-Time
Image Processing, "Results"). Our core is cheaper on this mix because it reads
every complete cluster of a window in one pass, and the mix spreads tracks
uniformly, so a pass rarely holds more than one or two clusters. The figure
belongs to this mix and this cap. Dense modules cost more until the cap stops
them, and a 256-hit module takes at most 1,027 cycles, 4.0 cycles per hit.

## Cycle cap

| Cap | Modules capped | Share of hits | Split components | Output clusters | Cycles per hit | Module T, 99th percentile and largest |
|---|---|---|---|---|---|---|
| 2,048 | 0 | 0 % | 3,848 (0.81 %) | 478,699 | 4.967 | 497, 1,161 |
| 512 | 553 (0.86 %) | 3.92 % | 6,442 (1.36 %) | 487,610 | 4.938 | 497, 647 |
| 384 | 1,900 (2.97 %) | 11.01 % | 12,403 (2.62 %) | 507,716 | 4.871 | 413, 579 |
| 256 | 6,520 (10.19 %) | 28.86 % | 33,854 (7.14 %) | 578,842 | 4.642 | 312, 440 |

With the cap of 2,048 no module of the mix was capped. The capped modules are
mostly the larger ones, so they hold a larger share of the hits than of the
modules. Their unread hits leave as single-hit clusters with the cap bit,
which adds output clusters and split components. At 512 the cost is small,
1.9 % more clusters and 1.36 % split components against 0.81 %. At 256 it is
20.9 % and 7.14 %. The link-loss sum with four capped modules ending together
would need a cap of 304 or less, between the last two rows.

## Split clusters

```
| Whole-module components | 474144 |
| Components split over more than one cluster | 6442 (1.36 %) |
| Split components with every part flagged (split or cap) | 6442 |
| Split components with an unflagged part | 0 |
| Components wider than 8 columns or taller than 21 rows | 3793 (0.80 %), 3793 split |
| Output clusters, of them flagged split | 487610, 8297 |
| Whole components flagged split | 0 |
```

Every part of every split component carries the split or cap bit, and no
component that left whole was flagged. Every oversized component is split. With
the cap of 2,048, 55 more components were split although they fit in 8 x 21.
These are tall components of 12 to 21 rows, which reach more than 10 rows to
one side of the first hit that the core loads. The 2,594 further splits at
the cap of 512 all lie in the 553 capped modules, broken up by the flush. A
one-off run, not kept in the tree, clustered every module of the mix again
with the cap out of the way and compared the split components module by
module. For comparison,
1.6 % of clusters reached the end of the window in the dense top-quark sample
(Performance of a Real-time Multipurpose 2-Dimensional Clustering Algorithm
Developed for the ATLAS Experiment, section III.B). Our oversized rate is our
own choice of 1 % of tracks.

## Latency at full rate

| Figure | Mix | Mix with a capped module every 10th event | Same, cap of 2,048 |
|---|---|---|---|
| Latency, median | 4.92 us | 5.09 us | 20.64 us |
| Latency, 99th percentile | 9.28 us | 10.27 us | 48.25 us |
| Latency, largest | 11.56 us | 11.29 us | 56.68 us |
| Wait for a core, largest | 6.83 us | 8.56 us | 55.20 us |
| Core pool busy | 52.9 % | 53.3 % | 54.2 % |
| Undispatched words on one link, peak | 341 | 424 | 2,427 |

The mix alone gave 5.27 us, 13.95 us and 18.40 us with the cap of 2,048. The
stressed run replaces one module of every 10th event with the 256-hit column
stack, which runs into the cap at T = 792 with the cap of 512. With the cap of
2,048 it took T = 2,326, its largest latency was 56.68 us, over the bar, and
the peak of undispatched words was far beyond the 512-word crossing FIFO.

The cause was slot holding. In the model a slot stays taken until the merger
has sent its module, and the merger sends in event order. While one long
module keeps the oldest event open, the modules of later events finish and
fill the 48 slots, and dispatch then stalls on every link. With the cap of
512 no module keeps an event open long enough for that. The design frees a
slot when clustering ends (doc/events.rst), which the model does not follow.

On 300 events of the same seed, more slots or cores now change mainly the wait
for a core.

| Pool | Mix, 99th percentile | Mix, wait for a core | Stressed, 99th percentile | Stressed, largest | Stressed, undispatched words |
|---|---|---|---|---|---|
| 24 cores, 2 slots, as designed | 9.35 us | 6.20 us | 10.92 us | 11.24 us | 531 |
| 24 cores, 3 slots | 9.32 us | 2.43 us | 10.27 us | 11.04 us | 273 |
| 24 cores, 4 slots | 9.32 us | 2.43 us | 10.27 us | 11.04 us | 159 |
| 27 cores, 2 slots | 9.32 us | 5.29 us | 10.45 us | 11.04 us | 385 |

With the cap of 2,048 the same rows gave a stressed largest latency of
47.64 us with two slots and 30.22 us with three or four.

## Adversarial modules

| Module | Hits | T | Cap check point |
|---|---|---|---|
| isolated_band | 256 | 682 | other |
| dense_pairs | 256 | 664 | load |
| over_cap (256 kept of 300) | 256 | 755 | load |
| column_stack | 256 | 792 | load |
| cap search, 8 columns, 79 hits | 79 | 562 | blocked |
| cap search, 4 columns, 150 hits | 150 | 631 | leftover |
| cap search, 4 columns, 180 hits | 180 | 734 | load |
| cap search, 7 columns, 221 hits | 221 | 704 | other |
| cap search, 7 columns, 237 hits | 237 | 726 | seed |
| cap search, 10 columns, 34 hits on a lattice, nothing left to flush | 34 | 513 | leftover |

The worst module is the column stack, with T = 792 cycles (9.9 us at 80 MHz)
after reaching the cap at the load check point. With the cap of 2,048 it took
T = 2,326. Every edge, corner, reload and boundary module costs under 120
cycles and none of them is capped. No module can reach the cap at the check
point before a Start, because that check always sees the same T as the check
after the Leftover phase just before it.

## Not checked

- The decoder buffering is not limited in the model, so an overflow of the
  crossing FIFO shows only as the peak of undispatched words.
- Events are accepted every 10 us exactly. Random accepts at the same mean rate
  would widen the tail.
- The latency starts at the last hit slot at the receiver, so any queueing in
  the senders is left out.
- Link loss, resets and skipped events are not in the timing model.
- On a tie the merger gives a module to output link 0, which carries 350,958
  words against 204,652 on link 1 over the run. Neither link is near its rate.
- No RTL was compared in this run. The testbenches do that from the case folders.
