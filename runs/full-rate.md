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
words matches the model. Two earlier commits failed this run, and an input with
nothing merging still fails.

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
