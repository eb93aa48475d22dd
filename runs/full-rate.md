# Full-rate run

We drive 300 events of the model's event mix at 160 M hits/s into the pins of
`schedule_clust_top` and watch what comes out of the two output links. The
bench (`tb/perf/perf_tb.v`) uses the lane models of the top-level bench, with
each input link at its own frequency offset and drift (-150, -50, +70 and +200
ppm, 20 ppm of drift). It reads the cores' `done_cycles`, the FIFO levels and
the count pulses hierarchically, and the captured words are compared with the
reference model by `tests/check_top.py`. On commit 4923e99, with its pool of 12
cores, every check passes. The largest latency is 15.40 us against the
specification's 50 us, no word is dropped, and every one of the 163,722 output
words matches the model. Two earlier commits failed this run. An input with
nothing merging failed there too; on a192bd3 it passes up to 91.8 M hits/s,
where the 12-core pool runs out (*Nothing merging on a192bd3*).

## Commands

```
sh tb/perf/run.sh                  # 300 events of the mix
sh tb/perf/run.sh 300 isolated     # the same hit counts with nothing merging
```

The script writes the case with `tb/perf/generate.py`, builds the bench with
Verilator 5.046 (`--binary --timing`, C++ at -O2, one thread), runs it, and
then runs the checker and `tb/perf/analyze.py`. Everything goes under
`build/perf/`. It exits non-zero if the bench, the checker or any figure check
fails.

Other units had uncommitted edits in the checkout while we ran, so the RTL for
every run below was taken from its commit and passed in with `RTL_LIST`:

```
git archive HEAD rtl sim flow/rtl.f | tar -x -C build/perf/head
sed -e 's#//.*##' -e '/^[[:space:]]*$/d' -e "s#^#$(pwd)/build/perf/head/#" \
    build/perf/head/flow/rtl.f > build/perf/head/rtl.f
RTL_LIST=build/perf/head/rtl.f sh tb/perf/run.sh 300
```

The pool sizes other than a commit's own were set by editing `CORES` in the
archived copy of the top level. The bench files under `tb/perf` were
uncommitted changes at the time of every run.

## Stimulus

The generator takes the first 300 events of the model's report at seed 1,
scrambles each double column in arrival order and frames the four links as the
model's full-rate timing does. Event k is due at k x 10 us, and the sender
falls behind when an event needs more than 500 slots. Every 128th slot and
every idle slot carries a sync word. The 300 events carry 481,598 hits (1,605
per event), 16 modules per link per event and 150,099 slots per link. The same
words go through `system.FullRate` of the model for pools of 12 and 24 cores.

## Results on 4923e99

| Figure | Measured | Limit |
|---|---|---|
| Hits in | 481,598 in 3,001.9 us, 160.4 M/s | 160 M/s rated |
| Cluster words out | 143,322 in 3,004.4 us, 47.7 M/s (477.7 per event) | |
| Cycles per hit, sum of `done_cycles` over sum of hits | 4.957 (2,387,208 cycles, 19,200 modules) | |
| Pool capacity, 12 x 80 MHz / cycles per hit | 193.7 M hits/s | 192 M hits/s |
| Largest latency, last hit to last cluster word | 15.40 us | 50 us |
| Output words compared with the model | 163,722, all 19,200 modules matched | |
| Words dropped or overflowed | 0 | 0 |

The RTL's cycle count equals the model's for every one of the 19,200 modules,
so the 4.957 cycles per hit is also the model's figure for these events. Per
core it runs from 4.92 to 4.98. The cores were busy (the sum of T over the run)
82.8 % of the time on average, from 54.9 % on core 11 to 92.3 % on core 0,
because the distributor takes the lowest-numbered free core.

The latency runs from the end of an event's last hit at the sender to the last
bit of its last cluster word at the output receiver. With 300 events the 99.9th
percentile is the largest value.

| Latency | Median | 99th percentile | 99.9th percentile | Largest |
|---|---|---|---|---|
| last hit to last cluster word | 6.29 us | 12.51 us | 15.40 us | 15.40 us |
| last hit to last event trailer | 6.30 us | 12.52 us | 15.41 us | 15.41 us |

The worst event is event 123 on every pool that passes, including 24 cores.

| FIFO (peak of the write side's level) | Depth | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|---|
| crossing, receiver to core | 512 | 138 | 211 | 163 | 238 |
| crossing, write pointer less read pointer | 512 | 136 | 210 | 162 | 236 |
| merger command | 16 | 5 | 5 | | |
| block free | 16 | 3 | 2 | | |
| phase compensation | 8 | 4 | 4 | | |

The crossing FIFOs are the tightest. Link 3 reached 238 of 512 words, against
94 with 24 cores, so the pool of 12 leaves about half of that buffer. No
command was offered to a full command FIFO.

| Output link | Words | Sync words | Occupancy over the run | Busiest 10 us |
|---|---|---|---|---|
| 0 | 102,177 | 199,011 | 34.0 % | 55.3 % |
| 1 | 61,545 | 239,643 | 20.5 % | 42.5 % |

Link 0 carries 62.4 % of the words, because the merger breaks a tie in queued
blocks towards link 0 and the queues are mostly empty at this load. The output
pulses of the design agree with what the receivers captured. Every receiver
wrote exactly the non-sync words of its link (129,569, 131,403, 130,280 and
131,146) with no FIFO drop, discard, lost lock, misaligned sync or sync gap.
All seven decoder counters stayed at zero on every link, no overflow sticky bit
was set and no link went down after the start.

```
PASS perf_tb: 102177 and 61545 words captured, 163722 expected
PASS check_top full_rate: 300 events expected, 0 touched by a reset or loss, 19200 modules matched, 163722 words
PASS full-rate: 300 events, every check met
```

## Failures and fixes

| Commit | Pool | Result | Largest latency | Crossing FIFO peak |
|---|---|---|---|---|
| d5187f8 | 24 | fails after 10 events (20-event case) | | 512, words dropped |
| 5ce2dc4 | 24 | passes | 15.35 us | 94 |
| dcd4bfe | 12 | fails, first drop 156 us after the first event | | 512, words dropped |
| dcd4bfe, `CORES` set to 13 | 13 | passes | 15.35 us | 94 |
| dcd4bfe, `CORES` set to 15, 18 and 24 | 15, 18, 24 | passes | 15.35 us | 94 |
| 7bedb66 | 12 | passes | 15.35 us | 245 |
| 4923e99 | 12 | passes | 15.40 us | 238 |

**Empty modules took cores out of the pool (d5187f8).** The first run on the
top level captured 5,655 of 10,904 words of a 20-event case and then nothing
more. Every crossing FIFO filled and the receivers dropped 3,286 to 3,718 words
each. Each core that was given a module with no hits stayed marked as
receiving. The bench's core log showed 24 empty modules written over the run,
and for each of the 24 cores the last module it ever got was one of them.
Giving the unit's core-bus process its own loop variable in a scratch copy let
the same case pass. The repository's fix is a12b3cd, and 5ce2dc4 passes the
full run.

**Twelve cores fell behind the links (dcd4bfe).** That commit cut the pool to
12 cores and still gave modules to idle cores only. The cores' own cycles give
193.7 M hits/s, but a core then also spends the h + 2 cycles of each module's
write, about 1.08 more cycles per hit on this mix, which leaves about 12 x 80
MHz / 6.04 = 159 M hits/s against the 160.4 M hits/s offered. The latency grew
from about 5 us to 20 us over events 9 to 16, and the first word was dropped at
a crossing FIFO 156 us after the first event. After the drops the event unit
never recovered. Dispatch stopped for good at 301 us, with 23 events opened, 18
closed and 23 done records dropped by the unit's count at that commit, while
the links went on sending for another 2.7 ms. With `CORES` set to 13 or more
the same RTL passed. Commit b754c2f lets a module of up to 64 hits wait in the
free second slot of a busy core, and 7bedb66 passes with 12 cores, as does
4923e99, which pipelines the core allocation. The lack of recovery after
dropped words was not looked at further.

**Nothing merging fails at full rate (4923e99).** With `isolated` the generator
keeps every module's hit count but puts the hits on even rows and columns, so
each hit is its own cluster.

```
FAIL perf_tb: 1 errors, 25604 and 22075 words captured, 501998 expected
FAIL check_top full_rate: 725 errors, 300 events expected, 0 touched by a reset or loss, 423 modules matched, 47679 words
```

Such modules cost 11.24 cycles per hit in the RTL (11.38 in the model over all
300 events), so 12 cores take only 85 M hits/s and the first word is dropped 25
us after the first event. The merger also loses commands once the output links
back up. Its command write enable is a register set from the full flag of the
cycle before, so when two writes follow each other into the last free entry,
the second is offered to a full FIFO and the state machine moves on. The bench
counted 26 such writes on each link here (50 on 7bedb66, and 33 and 35 on
5ce2dc4 with 24 cores). The output then shows module headers followed at once
by the event trailer, with their clusters missing (one here and four on
7bedb66), and stray cluster words in the next event. The command FIFOs stayed
at 5 of 16 on the mix, so the mix never reaches this case. Neither cause is
fixed.

## The model's full-rate timing

On the same words with 24 cores the model gives a median of 5.26 us, a 99th
percentile of 13.66 us and a largest of 15.03 us to the last event trailer. The
RTL at 5ce2dc4 gave 5.25, 12.47 and 15.36 us, so the median and the largest
agree within 0.35 us and the model's 99th percentile is 1.2 us higher. With 12
cores it gives a median of 388 us and a largest of 722 us, with the backlog
growing through the whole run, where the RTL at 4923e99 stays at 15.41 us. The
model still holds an input slot until its module has been sent and never lets a
module wait in a second slot, so its timing no longer follows the distributor
and overstates the latency of a small pool.

## Checks seen to fail

Each check was run once on a copy of the 4923e99 run's logs with one value
changed, and once on the restored logs, which pass.

| Change in the copy | Result of `tb/perf/analyze.py` |
|---|---|
| one module's `done_cycles` raised by one | 1 module differs from the model |
| three FIFO drop pulses on receiver 2 | receiver 2: 3 fifo drop |
| last cluster word of event 123 moved 40 us later | largest latency 55.40 us is over the 50 us bar |
| phase FIFO peak set to 8 | phase FIFO reached its depth of 8 |
| both capture files empty | nothing to measure |
| receiver 1 word count lowered by one | receiver 1 wrote 131402 words, the link carries 131403 |

End to end, `run.sh` exited with 1 on d5187f8, on dcd4bfe and on the
nothing-merging input. A failed build also ends the script with a `FAIL
full-rate` line and exit status 1.

## Run time

Measured on the 15-core machine with a load average between 14 and 23 from
other work.

| Step | Time |
|---|---|
| generating the 300-event case (skipped while the model and generator are unchanged) | 34 to 74 s |
| Verilator build of the whole bench (0 s when nothing changed) | 52 to 123 s |
| simulation of 3.05 ms, one thread | 41 to 75 s |
| checker and figures | about 5 s |
| whole run on 4923e99, case already written | 2 min 13 s |

With `--threads 4` the simulation of the same 300 events on 5ce2dc4 took 116 s
of wall time (433 s of CPU) against 44 s with one thread, and gave the same
words, so the script uses one thread.

## Not checked

- One seed and one stimulus of the mix. Events are due every 10 us exactly,
  with no random accept times, resets, stalls or link faults, which the
  top-level bench cases cover.
- The event unit's count pulses are listed but not checked, because their
  meaning is still being settled. On 4923e99 bits 0 to 3 counted 300, 300,
  19,200 and 19,200 and the others stayed at zero.
- The primitive models have no insertion delay and the receivers have no
  pipeline, so the latency leaves out the input and output cell delays.
- The saturated legal input of *Budgets*, section *Output word slots*, was not
  generated. The nothing-merging input fails, as above.
- The run says nothing about timing closure on either speed grade.

## Rerun on 9c678c7

After the merger's command writes were fixed, `sh tb/perf/run.sh` was run
again on the tree of commit 9c678c7 and passed every check:

```
PASS check_top full_rate: 300 events expected, 0 touched by a reset or loss, 19200 modules matched, 163722 words
| hits in | 481598 | 3001.9 | 160.4 |
| RTL, done_cycles at each done handshake | 19200 | 481598 | 2387208 | 4.957 | 193.7 |
| last hit to last cluster word | 6.28 | 12.50 | 15.39 | 15.39 |
| crossing | 512 | 138 | 211 | 163 | 238 |
```

A version of the distributor that split its pick over two cycles (to shorten
its timing path) failed this run: links waited longer for a core, a crossing
FIFO overflowed and event 0x68 lost hits. That change was dropped.

## Rerun with the event unit of rtl/event

The model-checked event unit first stopped this run after 16 copies per
output link: it matched each returned free entry against all of a module's
blocks, while the output link returns only the blocks the copy read, so every
such return was dropped as stale and the copy ring never moved.

```
FAIL perf_tb: 1 errors, 185 and 136 words captured, 163722 expected
First word dropped at a crossing FIFO: 81.9 us (34.7 us after the first event header)
```

With the ring holding only the blocks a copy reads (commit `9ab8f9e`) the run
passed, and it still passes on the tree of commit `1265640`, which adds the
output path's replay, the merger's FIFO registers, the reset tree and the
decoder change:

```
PASS check_top full_rate: 300 events expected, 0 touched by a reset or loss, 19200 modules matched, 163722 words
| hits in | 481598 | 3001.9 | 160.4 |
| last hit to last cluster word | 6.23 | 14.06 | 15.43 | 15.43 |
| crossing | 512 | 268 | 277 | 301 | 320 |
| command | 16 | 16 | 16 |  |  |
```

The command FIFOs now fill to their depth at times, because the merger stages
two words per link ahead of them, and the crossing FIFOs peak at 320 of 512
against 238 before. Neither drops a word.

## Above the rated rate

We sent the same 300 events closer together, on the tree of commit 0fb031b
with its pool of 12 cores, to find what limits the rate. The spacing is the
third argument of `run.sh`, and the Verilator build ran with `-j 4` so as to
share the machine.

```
sh tb/perf/run.sh 300 mix 8333
sh tb/perf/run.sh 300 mix 9000     # and likewise 9500, 9750, 9875 and 9950
sh tb/perf/run.sh 300 mix 10000
```

For these runs (built with `MONITOR=1`) the bench also sorts every core cycle after the start, for
each link, by what its decoder and dispatch bus did, and counts the state of
every core. It writes `dispatch_stalls.txt`, which `analyze.py` tables under
*Dispatch stalls*. A module header that has had a request fail for want of a
core is charged to that cause until it commits. The monitors only read the
design. At the rated spacing the run gives the same words and figures as
before and passes, the hit cycles of each link equal its hits (119,369 on
link 0) and the commits equal its modules (4,800).

| Spacing | Hits in | Result | First crossing FIFO drop after the first event header | Crossing FIFO peak, links 0 to 3 |
|---|---|---|---|---|
| 8,333 ns | 181.6 M/s | fails, 552 to 9,405 words dropped per receiver | 121.0 us | 512, 512, 512, 512 |
| 9,000 ns | 178.0 M/s | fails, 3,865 to 8,808 dropped | 157.6 us | 512, 512, 512, 512 |
| 9,500 ns | 168.8 M/s | fails, 894 to 1,151 dropped | 348.1 us | 512, 512, 512, 512 |
| 9,750 ns | 164.5 M/s | fails, 37 dropped on link 1 | 1,033.7 us | 474, 512, 470, 466 |
| 9,875 ns | 162.4 M/s | fails, 31 dropped on link 1 | 1,069.9 us | 461, 512, 377, 395 |
| 9,950 ns | 161.2 M/s | passes, largest latency 15.45 us | none | 265, 306, 396, 311 |
| 10,000 ns | 160.4 M/s | passes, largest latency 15.43 us | none | 268, 277, 301, 320 |

The committed design therefore sustains 161.2 M hits/s on this mix and loses
words from 162.4 M hits/s. Note that the 8,333 ns case does not offer 192 M
hits/s at the pins. Each event puts about 401 hits, 16 module headers, 16
module trailers and its own header and trailer on every link, which with the
sync words is about 440 slots of 20 ns. In the 8,333 ns case the senders run
back to back and take 8.84 us per event on average, so this mix tops out at 181.6 M
hits/s on the four links.

### Cause

The pool is what limits the rate, once we count the whole time that a core is
taken and not only its clustering cycles T. In the 8,333 ns run before the
first drop (9,697 core cycles), the cores spent 89.1 % of their cycles
clustering or holding a result and 4.4 % receiving a module with nothing else
to do. The other 6.5 % was the reserve core, kept idle for the oldest event.
No core was idle in 45.5 % of the cycles and exactly one in 47.4 %. The 71.5 %
busy figure of the same run is the sum of T over 2.6 ms, most of it after the
drops had broken the stream (14,678 of 19,200 modules done), so it hides this.

Each link spends its cycles as below. A module costs its hits plus 8 cycles on
its dispatch bus, which is a steady 16 %. Five of them come before the commit
(the registered wish, S0, S1, S2 and the commit in S3) and three are the
transfer's own (preparation, second descriptor and end). The hits and these
steps together fill 65 to 72 % of the cycles, so the bus itself has room. The
rest goes mostly to waiting for a core, 21 to 29 %. Two thirds of that is a
module of a later event held back by the reserve rule. Either the last reserve
core is kept, or no reserve core is left and the module may not queue behind a
running one. The queue budget adds 4 to 8 %.

While the head module waits, the decoder fills its four buffers (3.3 to 3.5
taken on average) and holds `word_ready` low with a word waiting in 30 to 37 %
of the cycles. The link writes a word into the crossing FIFO in about 62 % of
the core cycles, so the FIFO fills. The decoder's own merge and read-ahead
cost 0.1 % of the cycles, and its item queue never filled.

| 8,333 ns, before the first drop | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| hit moved | 4,746 (48.9 %) | 5,120 (52.8 %) | 4,907 (50.6 %) | 5,307 (54.7 %) |
| per-module steps | 1,584 (16.3 %) | 1,588 (16.4 %) | 1,564 (16.1 %) | 1,625 (16.8 %) |
| waiting, last reserve core kept | 1,312 (13.5 %) | 970 (10.0 %) | 1,227 (12.7 %) | 767 (7.9 %) |
| waiting, no reserve core left to queue behind | 617 (6.4 %) | 538 (5.5 %) | 726 (7.5 %) | 738 (7.6 %) |
| waiting, queue budget | 749 (7.7 %) | 730 (7.5 %) | 769 (7.9 %) | 425 (4.4 %) |
| waiting, no core free or core taken by the request ahead | 135 (1.4 %) | 163 (1.7 %) | 68 (0.7 %) | 133 (1.4 %) |
| event header or trailer at the engine | 142 (1.5 %) | 167 (1.7 %) | 167 (1.7 %) | 179 (1.8 %) |
| decoder has nothing to offer | 412 (4.2 %) | 421 (4.3 %) | 269 (2.8 %) | 523 (5.4 %) |
| decoder input held, all four buffers taken | 3,404 (35.1 %) | 3,025 (31.2 %) | 3,605 (37.2 %) | 2,956 (30.5 %) |

The last row overlaps the others, because it counts the decoder's input side.
At the rated spacing the same causes are there with more slack. Each link
waits for a core in 18 to 19 % of the cycles (9 % with the reserve core kept,
4 % with no reserve to queue behind, 4 % on the budget), its decoder has
nothing to offer in 13 to 15 % and holds its input in 16 to 18 %.

| Pool state, share of core cycles | 10,000 ns, whole run | 8,333 ns, before the first drop |
|---|---|---|
| clustering or holding a result | 86.2 % | 89.1 % |
| receiving a module with nothing else to do | 6.0 % | 4.4 % |
| idle reserve core | 7.7 % | 6.5 % |
| idle with fewer than 8 free blocks | 0.0 % | 0.0 % |
| cycles with no idle core | 33.5 % | 45.5 % |
| cycles with one idle core | 51.0 % | 47.4 % |

At the rated spacing the pool is taken 92.2 % of the time, 11.06 cores on
average for 160.4 M hits/s. That is 5.52 core cycles per hit against the
4.957 of T, with 0.36 for modules written into an idle core, which waits for
its own transfer, and 0.20 between the end of T and the core reading idle
again. With every core in use, 12 x 80 MHz / 5.52 gives 174 M hits/s. The
reserve rule keeps one core back whenever later events wait, which at these
rates is nearly always, and 11 x 80 MHz / 5.52 gives 159 M hits/s. The runs
fall between the two, as the table above shows. The pool capacity that
`analyze.py` reports (12 x 80 MHz / 4.957 = 193.7 M hits/s) counts T alone on
every core, so it overstates the sustained rate by about a fifth.

Setting `CORES` in an archived copy of the top level confirms this at 8,333
ns (181.6 M hits/s offered).

| Pool | First crossing FIFO drop after the first event header | Crossing FIFO peak, links 0 to 3 | Pool taken before the drop |
|---|---|---|---|
| 12 | 121.0 us | 512, 512, 512, 512 | 93.5 % |
| 13 | 205.8 us | 512, 512, 512, 512 | 93.1 % |
| 14 | 1,342.7 us, 67 and 78 words on links 0 and 1 | 512, 512, 405, 176 | 91.2 % |
| 15 | none | 109, 207, 130, 89 | no drop |

No pool passes this case, because the stimulus itself breaks the skew limit.
Each sender runs back to back with its own words, so by event 110 the event
headers of the four links are 2.6 event spacings apart and by event 200 they
are 6.5 apart. The event unit then takes the lagging links out of sync, which
every 8,333 ns run shows (14, 6 and 129 losses on links 1 to 3 with 12 cores,
15, 8 and 136 with 15). The 15-core run loses no word at a crossing FIFO but
still closes events with errors from event 0x70 on. The first millisecond of
these runs is clean, and that is what the stall tables and the 12 and 13-core
drops come from. From 9,000 ns up the senders keep within the limit and no
link loses sync.

At 9,000 ns (178.0 M hits/s), where the senders stay within the limit, a pool
of 14 passes with a crossing FIFO peak of 178 and a largest latency of 12.56
us. A pool of 13 fails there, first dropping words 939.2 us after the first
event header.

By the same count, 192 M hits/s would need 13.2 cores taken plus the reserve
core, and a pool of at least 15. Shortening the five dispatch steps before the
commit would not raise the rate, because there the bus waits for cores. The
three transfer steps after it are part of what an idle core waits for.

### Not checked

- One stimulus and seed per spacing. The passing margin is thin: 9,950 ns
  passes with a crossing FIFO peak of 396 of 512, and 9,875 ns drops 31 words
  on link 1 only, about 1 ms into the run.
- Below about 8,840 ns the stimulus runs the links back to back, drifts past the
  skew limit after about 1 ms and cannot pass on any pool.
- The monitors read internal names of `event_dispatch` and `hit_decoder`, so
  they are built only with `MONITOR=1 sh tb/perf/run.sh ...`, and they must
  follow any rename there before they are used again.
- The what-if pools changed only `CORES`. Their timing and fit were not
  looked at.

## Queue budget and early start

At the rated spacing the pool was taken for 5.51 core cycles per hit, against
T = 4.928 with the cap of 512, and 0.38 of them were an idle core waiting for
its own transfer. Two things kept cores waiting. The dispatch still counted
its queue units from the cap of 2,048, so a module of 35 hits or more could
queue only behind one of at most 17 hits, and most modules went to an idle
core instead of a free second slot. And an idle core did not start a module
until its last hit was in the slot.

We fixed both. Commit `7e25dd2` derives the units and the budget from the cap
of 512, which gives a budget of 40 units, so two modules of up to 62 hits can
share a core (*Events, dispatch and merge*, *Cycle bound and queue budget*).
Commit `2ff087b` marks a slot ready once its first hit is written, and the
engine starts while the rest arrives (*Clustering core implementation*,
*Input slots*). The engine fetches at most one hit a cycle and the hits come
without a gap, so every fetch finds its hit. T is 4.928 on all three trees,
and every one of the 19,200 modules has the model's T.

Each tree was archived and run with its own build folder, so the three could
run side by side, all with the monitor built in:

```
git archive 2ff087b rtl sim flow/rtl.f | tar -x -C build/perf_after2/head
sed -e 's#//.*##' -e '/^[[:space:]]*$/d' -e "s#^#$(pwd)/build/perf_after2/head/#" \
    build/perf_after2/head/flow/rtl.f > build/perf_after2/head/rtl.f
MONITOR=1 PERF_DIR=build/perf_after2 RTL_LIST=build/perf_after2/head/rtl.f \
    sh tb/perf/run.sh 300 mix 9060
```

`fd9c92f` is the tree before either change. A dash means the spacing was not
run on that tree. A drop time is counted from the first event header.

| Spacing | Hits in | `fd9c92f` | `7e25dd2`, budget | `2ff087b`, budget and early start |
|---|---|---|---|---|
| 10,000 ns | 160.4 M/s | passes | passes | passes |
| 9,950 ns | 161.2 M/s | passes | - | - |
| 9,875 ns | 162.4 M/s | passes | - | - |
| 9,800 ns | 163.7 M/s | passes | - | - |
| 9,750 ns | 164.5 M/s | drops words at 1,014.0 us | - | - |
| 9,700 ns | 165.4 M/s | drops words at 1,029.0 us | - | - |
| 9,500 ns | 168.8 M/s | - | passes | - |
| 9,375 ns | 171.0 M/s | - | passes | - |
| 9,300 ns | 172.4 M/s | - | passes, crossing FIFO peak 511 of 512 | - |
| 9,250 ns | 173.3 M/s | - | drops words at 978.4 us | passes |
| 9,125 ns | 175.6 M/s | - | - | passes |
| 9,060 ns | 176.9 M/s | - | - | passes |
| 9,030 ns | 177.4 M/s | - | - | passes |
| 9,000 ns | 178.0 M/s | - | drops words at 329.2 us | link 3 loses sync, no word dropped |
| 8,333 ns | 181.6 M/s | drops words at 149.8 us | drops words at 177.3 us | drops words at 324.0 us |

The sustained rate goes from 163.7 to 172.4 M hits/s with the budget and to
177.4 M hits/s with the early start as well, 10.9 % above the rated rate. The
gate of 192 M hits/s is still missed, by 7.6 %. At 9,030 ns the last lines of
the report read:

```
| RTL, done_cycles at each done handshake | 19200 | 481598 | 2373480 | 4.928 | 194.8 |
| last hit to last cluster word | 4.36 | 7.74 | 8.19 | 8.19 |
| crossing | 512 | 279 | 339 | 292 | 195 |
PASS full-rate: 300 events, every check met
```

At the rated spacing the pool states of the monitor give the figures below.
Pool cycles per hit are the share of the pool taken times 12 x 80 MHz over
160.4 M hits/s.

| 10,000 ns | `fd9c92f` | `7e25dd2` | `2ff087b` |
|---|---|---|---|
| idle core waiting for its own transfer | 6.4 % | 6.1 % | 1.8 % |
| clustering or holding a result | 85.7 % | 84.7 % | 82.5 % |
| idle reserve core | 7.9 % | 9.2 % | 15.7 % |
| pool cycles per hit | 5.51 | 5.43 | 5.04 |
| of which waiting for a transfer | 0.38 | 0.37 | 0.11 |
| largest latency | 11.02 us | 10.37 us | 8.19 us |
| crossing FIFO peak | 321 | 132 | 98 |

The 9,000 ns case fails in a new way on `2ff087b`. No word is dropped, but
link 3 loses sync once (`count_pulse[11]`), and events 0xAD and 0xAE and
the modules that link 3 had of them leave with its error. At event 0xAE the
sender of link 3 is 2.2 event spacings behind that of link 0
(`sender_times.txt`), and in the whole run the crossing FIFO of link 3 was
empty in 7.3 % of the cycles with 4.35 cores idle on average. So the link
was short of input, and it fell out of the skew limit because the other links
now enter their events sooner. With this stimulus the mix cannot be carried
much above 177 M hits/s whatever the pool does.

### Not checked

- One stimulus and seed per spacing, and steps of 30 to 125 ns near each
  limit. The 9,300 ns run on `7e25dd2` passed with a crossing FIFO one word
  short of full.
- The monitor's link-state table still charges the cycles that a link waits
  for a core to "other" (its waiting classes read names that have since
  changed), so it is not quoted here. Its pool states read only the core
  flags and the dispatch's busy flags. The monitor on `fd9c92f` and the
  first `7e25dd2` runs ended an idle core's wait at the end of its transfer,
  and later ones at the engine's start, which for those two trees differ by
  about a cycle a module.
- Neither change has been placed or timed. Synthesized alone
  (`yosys synth_ecp5 -nowidelut`), `event_dispatch` with `CORES` at 12 goes
  from 3,690 to 3,486 LUT4 and from 1,242 to 1,234 flops, and `core_unit`
  from 2,508 to 2,513 LUT4 and from 426 to 430 CCU2C with the same 2,476
  flops. The core's ready flag is still a flop, now also set from an 8-bit
  zero test, but no timing run confirms that no 80 MHz path grew longer.
- Capped 256-hit modules and the nothing-merging input were not run again.
- The model's full-rate timing (`system.FullRate`) follows neither change. It
  never queues a module in a second slot and it adds the whole transfer
  before T, so its latency column is unchanged.

## Rerun on 3f70057

The two deciding spacings were run again on the tree of commit `3f70057`,
which adds to `2ff087b` the dispatch and merger path cuts, the reset copies
of the core domain, the global buffers, the lock report and the control
port's block RAM output registers:

```
JOBS=4 PERF_DIR=build/perf_rated sh tb/perf/run.sh 300 mix
JOBS=4 PERF_DIR=build/perf_9030 sh tb/perf/run.sh 300 mix 9030
```

Both pass every check, with all 166,401 output words equal to the model's.

| Figure | 10,000 ns | 9,030 ns |
|---|---|---|
| hits in | 160.4 M/s | 177.4 M/s |
| cycles per hit at the done handshakes | 4.928 | 4.928 |
| last hit to last cluster word, median, 99th percentile, largest | 4.53, 8.07, 8.19 us | 4.36, 7.74, 8.19 us |
| crossing FIFO peak, links 0 to 3 | 75, 73, 98, 89 | 279, 339, 292, 195 |

The figures at 9,030 ns are those of `2ff087b`. The command FIFOs reach 16 of
16 on both links with no write offered while full. The spacings above 177.4 M
hits/s and the monitor were not run.

## Nothing merging on a192bd3

We ran the `isolated` stimulus again on the tree of commit `a192bd3`, which
has the cycle cap of 512 and gates each command write with the full flag of
the same cycle. The model stops 2,996 of the 19,200 modules at the cap and
flushes their remaining hits as single-hit clusters, so the model's T over
the 300 events falls from 11.38 cycles per hit with the cap of 2,048 to
9.917. Counted on T alone, 12 cores then take 12 x 80 MHz / 9.917 = 96.8 M
hits/s. Each spacing had its own build folder, and at most two ran at a time:

```
JOBS=2 PERF_DIR=build/perf_iso_10000 sh tb/perf/run.sh 300 isolated
JOBS=2 PERF_DIR=build/perf_iso_17500 sh tb/perf/run.sh 300 isolated 17500
```

The other spacings ran the same way. A drop time is counted from the first
event header.

| Spacing | Hits in | Result | First crossing FIFO drop | Crossing FIFO peak, links 0 to 3 |
|---|---|---|---|---|
| 10,000 ns | 160.4 M/s | fails, 45,711 to 48,629 words dropped per receiver | 36.0 us | 512, 512, 512, 512 |
| 17,250 ns | 93.2 M/s | fails, 445 to 1,277 dropped | 712.0 us | 512, 512, 512, 512 |
| 17,400 ns | 92.4 M/s | fails, 112 to 236 dropped | 3,487.3 us | 512, 512, 512, 512 |
| 17,450 ns | 92.1 M/s | fails, 27 on link 0 and 53 on link 3 | 1,821.0 us | 512, 494, 509, 512 |
| 17,500 ns | 91.8 M/s | passes | none | 449, 428, 508, 419 |
| 18,000 ns | 89.3 M/s | passes | none | 246, 245, 293, 344 |
| 19,000 ns | 84.6 M/s | passes | none | 206, 187, 233, 199 |

At the rated spacing the first word is lost in event 3, and the run fails on
every count that follows from lost words. The bench captured 280,074 of
501,998 words, `check_top` gave 16,110 errors with 7,812 of 19,200 modules
matched, the decoders counted out-of-order hits, restored trailers,
mismatched trailers and context drops, and every overflow sticky bit was set.
The 11,635 modules that reached a done handshake took 10.194 cycles per hit,
on hit counts that the drops had already changed. No command was offered to a
full command FIFO on either link, although both filled to 16 of 16, so the
lost commands of `4923e99` are gone. The output links were 50.1 % and 42.4 %
busy over the run (90.4 % and 81.0 % in the busiest 10 us), so they were not
what failed. In every failing run the first wrong word belongs to the event
that was on the links at the first drop (events 3, 41, 200 and 104). Every
failure we saw follows a drop from overload, and we found no wrong word from
the design.

The isolated input therefore passes up to 91.8 M hits/s, 57 % of the rated
rate, where T alone allowed about 85 M hits/s on `4923e99`. The passing run
at 17,500 ns gave the figures below.

| Figure | 17,500 ns |
|---|---|
| hits in | 481,598 in 5,243.5 us, 91.8 M/s |
| output words equal to the model | 501,998, all 19,200 modules matched |
| cycles per hit at the done handshakes | 9.917, every module's T equal to the model's |
| last hit to last cluster word, median, 99th percentile, largest | 19.42, 28.21, 28.85 us |
| crossing FIFO peak, links 0 to 3 | 449, 428, 508, 419 of 512 |
| command FIFO peak, links 0 and 1 | 16, 16 of 16, no write offered while full |
| free FIFO and phase FIFO peak | 4 and 3 of 16, 4 and 4 of 8 |
| output link occupancy, run and busiest 10 us | 51.8 % and 83.1 % on link 0, 43.8 % and 80.2 % on link 1 |

With the monitor built in (`MONITOR=1`, same spacing, same words), the pool
was clustering or holding a result 94.8 % of the time, receiving a module with
nothing else to do 0.1 %, and kept as the reserve core 5.1 %. That is 9.92
pool cycles per hit, no more than T, because the engine starts on the first
hit of a transfer and then needs about ten cycles for each hit, so the
transfer is hidden. The rate sits between 11 x 80 MHz / 9.917 = 88.7 and
12 x 80 MHz / 9.917 = 96.8 M hits/s, so the pool is the limit, as it was on
the mix.

To see whether the output links carry one word per hit at the rated rate, we
also set `CORES` to 24 in an archived copy of the tree, as in *Above the rated
rate*:

```
git archive HEAD rtl sim flow/rtl.f | tar -x -C build/perf_iso_10000_24cores/head
sed -i 's/parameter CORES = 12/parameter CORES = 24/' \
    build/perf_iso_10000_24cores/head/rtl/top/schedule_clust_top.v
sed -e 's#//.*##' -e '/^[[:space:]]*$/d' -e "s#^#$(pwd)/build/perf_iso_10000_24cores/head/#" \
    build/perf_iso_10000_24cores/head/flow/rtl.f > build/perf_iso_10000_24cores/head/rtl.f
JOBS=2 PERF_DIR=build/perf_iso_10000_24cores \
    RTL_LIST=build/perf_iso_10000_24cores/head/rtl.f sh tb/perf/run.sh 300 isolated
```

It passes every check at 160.4 M hits/s with all 501,998 words equal to the
model's. The largest latency is 11.97 us (median 7.97 us), the crossing FIFOs
peak at 75, 73, 98 and 89, and the command FIFOs at 16 of 16 with no write
offered while full. The output links are 84.7 % and 82.2 % busy over the run
and 99.9 % in their busiest 10 us, so with nothing merging they run full in
bursts but keep up.

### Not checked

- One stimulus and seed per spacing, in steps of 50 ns at the limit. The
  passing run at 17,500 ns reached 508 of 512 on crossing FIFO 2, and 17,400
  ns dropped its first word later in the run than 17,450 ns, so the limit is
  not sharp.
- A pool of 24 cores does not fit the device. That run changed only `CORES`,
  and its timing and fit were not looked at.
- The model's full-rate timing was written for the rated spacing only and is
  not used, for the reason given in *Queue budget and early start*.

## Rerun on 637d7ac

Commit `637d7ac` frees a core's input slot one cycle later than before, because
the core unit now takes the end of a module from an engine flop
(`runs/core-ooc.md`, *Engine and unit apart*). Both deciding spacings were run
again on that tree:

```
JOBS=4 PERF_DIR=build/perf_rated sh tb/perf/run.sh 300 mix
JOBS=4 PERF_DIR=build/perf_9030 sh tb/perf/run.sh 300 mix 9030
```

Both pass every check, with T equal to the model's for all 19,200 modules.

| Figure | 10,000 ns | 9,030 ns |
|---|---|---|
| hits in | 160.4 M/s | 177.4 M/s |
| cycles per hit at the done handshakes | 4.928 | 4.928 |
| last hit to last cluster word, median, 99th percentile, largest | 4.59, 8.08, 8.20 us | 4.37, 7.93, 8.55 us |
| crossing FIFO peak, links 0 to 3 | 75, 73, 98, 89 | 279, 423, 329, 208 |

At the rated spacing the figures are those of `3f70057` within 0.06 us. At
9,030 ns the largest latency rises by 0.36 us and the fullest crossing FIFO
from 339 to 423 of 512, so the later slot free uses some of the room left at
177.4 M hits/s. Spacings between 9,030 and 9,000 ns were not run.

## A later start after the done handshake, not kept

In the 12-core image of commit `2feec28` (`runs/full-size-grade8.md`, run 41)
the worst core path of three jobs runs from the merger's grant through one
core's done handshake and the merger's candidate logic into another core's
done handshake and its registered `module_ready`, whose next value counts the
handshake. A working copy left the handshake out of that
next value, so that a module waiting for a free done entry starts one cycle
later. Its two simulation checks each stopped a core case at once on a copy
that ignored the done queue or held `module_ready` low too long, and every
`core` and `core_reset` case passed. The two deciding spacings, run on that
working copy as in *Rerun on 637d7ac*:

| Figure | 10,000 ns | 9,030 ns |
|---|---|---|
| result | passes every check | fails 3 checks, 184 errors |
| last hit to last cluster word, largest | 8.20 us | 8.23 us |
| crossing FIFO peak, links 0 to 3 | 96, 73, 98, 89 | 257, 395, 355, 232 |

At 9,030 ns link 3 falls out of the skew limit twice (event unit pulse 11),
as at 9,000 ns on `2ff087b`. Events 0xAB and 0xAC close with its error, and
the modules of 0xAC are not sent. So one cycle more per start behind a full
done queue takes the sustained rate below 177.4 M hits/s, and the change was
not kept. The handshake path stays open.

## An engine load cycle, not kept

In run 41 the event engine's pick, from the slice heads through the round
robin into the item register, was 12.04 to 12.38 ns on grade 8. Commit
`0269539` moved the item load into a cycle of its own after the pick, so an
engine operation took seven cycles instead of six. Every event-unit case
and `make test` passed (85 passed, 0 failed, the known miss). The rated
spacing passed (largest latency 8.24 us). The 9,030 ns spacing did not, and
two copies of the tree, each with one of that session's changes taken out,
show which change is to blame:

| Tree | 9,030 ns result | crossing FIFO peak, links 0 to 3 | largest latency |
|---|---|---|---|
| `0269539` | fails 3 checks, 93 errors | 300, 385, 331, 224 | 8.21 us |
| `0269539` without the load cycle | passes every check | 308, 375, 312, 210 | 8.21 us |
| `0269539` without the decoder's entry register | fails 3 checks, 93 errors | 314, 361, 256, 187 | 8.20 us |

In both failing runs link 3 falls out of the skew limit once (event unit
pulse 11). Its trailers from event 0xAD close with its error bit and 629
words are missing. The seventh cycle was taken out again (commit `489524b`),
so the pick path stays as it was.

## Rerun on efcc323

Commit `efcc323` is the RTL of run 42 (`runs/full-size-grade8.md`): the
registered done ready, the decoder's output entry register and data clears,
the slice's block count and the registered slot-free flags, without the
seventh engine cycle. Both deciding spacings, `JOBS=3 sh tb/perf/run.sh 300
mix` and the same with `9030`:

| Figure | 10,000 ns | 9,030 ns |
|---|---|---|
| result | passes every check | passes every check |
| last hit to last cluster word, largest | 8.22 us | 8.21 us |
| crossing FIFO peak, links 0 to 3 | 80, 77, 98, 89 | 308, 375, 312, 210 |

The largest latency at the rated rate is 0.02 us above that of `637d7ac`,
which fits the decoder's extra output cycle. A copy with every core data flop on the core
reset (commit `a96e74b`) gave the same figures in both runs.

## Rerun on 90b6fc2

Commit `90b6fc2` is the RTL of run 44: every core data flop on the core
reset, the decoder's clears as logic, the module-cycle statistic's registers
and each output link's own reset synchronizers. The same two runs:

| Figure | 10,000 ns | 9,030 ns |
|---|---|---|
| result | passes every check | passes every check |
| last hit to last cluster word, largest | 8.22 us | 8.21 us |
| crossing FIFO peak, links 0 to 3 | 80, 77, 98, 89 | 308, 375, 312, 210 |

The figures are those of `efcc323`. T is 4.928 cycles per hit, equal to the
model's for every module.

## Rerun on 42f10b9 and ae9d253

Commit `42f10b9` (run 45) adds to run 44's RTL the decoder's buffer flags as
logic, a return register in the dispatch and `module_ready` set a cycle
after a slot's ready bit. Commit `ae9d253` adds the merger's event change on
its own `moving` flag (proven equal to the merger before it) and the event
table's registered pick flags, which pick an item that reaches its slice
head in the select cycle one cycle later. The same two runs:

| Figure | `42f10b9`, 10,000 ns | `42f10b9`, 9,030 ns | `ae9d253`, 10,000 ns | `ae9d253`, 9,030 ns |
|---|---|---|---|---|
| result | passes every check | passes every check | passes every check | passes every check |
| last hit to last cluster word, largest | 8.23 us | 9.08 us | 8.23 us | 8.45 us |
| crossing FIFO peak, links 0 to 3 | 80, 73, 98, 89 | 345, 459, 307, 210 | 81, 73, 98, 89 | 293, 408, 322, 245 |

At 9,030 ns the largest crossing FIFO fill of `42f10b9` is 459 of 512, the
highest of any passing run; `ae9d253` brings it back to 408. A single run of
each spacing was made, so this spread is between two event orders of the
same stimulus and not a trend.
