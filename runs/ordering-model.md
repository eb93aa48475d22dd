# Ordering model runs

The event protocol was model-checked with rumur 2025.02.02 before the RTL was
written, and the two cycle models were brought up to date with the RTL after
its timing work. Every verifier is built with `gcc -O2 -mcx16 -lpthread` and
runs on 15 threads. `formal/run.sh` builds and runs all four models and fails
on an error, a search cut off at 300 s, or a missing tool.

## Run of all four models

`OUT=build/event/formal_final formal/run.sh`, all models passing:

| Model | Detection | States | Rules fired | Time |
|---|---|---|---|---|
| protocol.m | stuck | 23,991,768 | 118,062,799 | 110 s |
| event_rules.m | stuck | 15,959,713 | 57,458,980 | 44 s |
| dispatch.m | watchdog | 7,861,515 | 117,864,591 | 243 s |
| merger.m | stuttering | 406,020 | 43,266,185 | 44 s |

The dispatch figure comes from the last version of the model, run next to four
place-and-route jobs. It is the model closest to the limit, and the one to cut
first if a slower machine takes it past five minutes.

The protocol.m and event_rules.m rows are of the message models before the
skew limit of 2 and the reference event, described below. Both models then
had a skew limit of 1, and event_rules.m a two-entry table.

## Skew limit of 2 and the reference event

The message models followed two later changes to the event rules. First the
skew limit went from 1 to 2 in both, to match the RTL's limits of 2 (review
row A5). Then the skew limit and the forward window were measured from the
reference event (review row A4), with the `jumped` and `opened_here` flags of
the event table in each link record. For that change event_rules.m got a
three-entry table, an upset to the next number on link 0, which lands inside
the window when link 0 leads, an upset far ahead on link 1, and an error
when an upset header takes another link out of sync. Measured from the
newest event, that error fires within a second. The last step lets an entry
after skipping only events that other headers opened move the reference,
because otherwise an event number missing on every link leaves the reference
behind.

These runs used rumur on four threads, so their times cannot be compared with
the 15 threads of the table above. Rules fired were not recorded.

| Model | Version | Result | States | Time |
|---|---|---|---|---|
| protocol.m | skew limit 2 | pass | 17,858,881 | 212 s |
| event_rules.m | skew limit 2, two-entry table | pass | 13,428,679 | 91 s |
| event_rules.m | three-entry table, limits from the newest event | "an upset header took another link out of sync" | 13,457 | under 1 s |
| event_rules.m | limits from the reference event | pass | 29,252,510 | 255 s |
| event_rules.m | the same, both kinds of upset on both links | over the 300 s limit, not kept | about 47 million | 415 s |
| protocol.m | limits from the reference event | pass | 18,201,270 | 226 s |
| event_rules.m | reference moved by an entry after other links' skips (final) | pass | 30,848,747 | 275 s |
| protocol.m | the same (final) | pass | 19,142,978 | 248 s |
| event_rules.m | final, limits from the newest event | "an upset header took another link out of sync" | 1,115 | under 1 s |

Each link keeps one kind of upset because both kinds on both links ran past
the five-minute limit. The final event_rules.m takes 275 s on four threads,
close to that limit. dispatch.m and merger.m did not change and were not
rerun. No run of `formal/run.sh` over all four models is recorded since these
changes.

## Faults found in the rules

The first message model held everything: two links, three cores, three blocks
per core, three events, header upsets, restored headers, skip, loss and
rejoin.

1. Deadlock after 4,574,073 states (13 s). After a restart, link 1 was a
   member of event 0 but sent nothing more, and with no newer event the skew
   limit never took it out. Fix: the silence timeout (8,192 cycles without an
   item while an event waits on the link).
2. "Module behind a restored header sent" after 7,672,115 states. Here the
   restored number was the right one, so the check was too strict; it now
   fails only when the restored number differs from the module's event.
3. "Events out of order on an output link" after 1,717,057 states. A restart
   after an upset legitimately starts the numbering again; the check was
   changed to the order in which events open.
4. "Module behind a wrong restored header sent" after 31,653,323 states
   (88 s). During a restart a link that had just come back offered a header
   restored from its decoder's stale number, and the restart event matched it.
   Fix: a restored header is taken only from a link that has joined since it
   came up, and never opens an event.
5. With upsets and restored headers moved to event_rules.m, the pool model
   found "a later event took the last reserve core" after 46,307,771 states
   (207 s): a later-event module took an idle core that was not a reserve core
   while no reserve core was left. Fix: a later-event module is dispatched only
   if a reserve core remains afterwards.

Two faults were found by reasoning and then confirmed with the models. An
upset in the first header after a restart opens a far-off event that every
other link then refuses for ever, so a header far behind the newest event now
takes its link out of sync. A push must not overlap a pop on the same stack
(case M11 below).

## Cutting the models down

| Step | Result |
|---|---|
| Whole model, one upset, one loss | cut off at 300 s past 100 million states |
| Upsets and restored headers in their own model, cores as a scalarset | cut off, 67.6 M states |
| Atomic command FIFOs and completions | cut off, 62.3 M states |
| Trailer handed over atomically | cut off, 51.5 M states |
| Two events instead of three, as a probe | 16.3 M states in 112 s, then the liveness pass proved about 4,000 states a second |
| No liveness property, stuck detection and a "calm" rule, loss on link 0 only | cut off at 600 s, 81.9 M states |
| Event headers written eagerly, two blocks per core, one skip per run | 75.0 M states, still running at 600 s |
| Empty events allowed | pass, 77.8 M states in 514 s |
| No empty events | pass, 43.2 M states in 253 s |
| "Calm" only while a loss is still possible | pass, 24.0 M states in 121 s (final) |
| The same with empty events | pass, 43.7 M states in 245 s, too close to the limit to keep |

Rumur's liveness pass was far too slow at these sizes, so deadlock freedom is
shown with stuck detection. Every rule changes the state and the state graph
has no cycle apart from stalls, so every path ends in a stuck state, and the
only stuck state allowed is the finished one.

## Cycle models

The dispatch model first used liveness as well. With two events it explored
1.08 million states and then proved about 550 states a second, so it was
replaced by a watchdog: an error when a module that the unpipelined policy
could place waits too long. A bound of 6 cycles fired on a plain retry after
a cancelled commit; 12 passed (1,298,508 states, 160 s).

After the RTL's timing work the model was redone to match it: wishes a cycle
old, per-link block and budget fits and oldest flags a cycle old, reserve
counts from base vectors a cycle old, stages C and C2 after the commit, the
preparation cycle of the transfer, and frees a cycle late. The 12-cycle
watchdog then fired after 3,992,206 states on a legitimate wait (a cancelled
request followed by a retry through the longer pipeline); the bound became 20
cycles. Environment choices that cannot change anything were guarded out,
which cut the time from over 450 s to 130 s.

The merger model's first version passed at once (594,842 states). It did not
let two modules share a block, so a stale free entry could never match a later
copy; the model now reuses block 0 of each core. Its second version matches
the RTL: candidate, grant and latch for completions, pushes decided from last
cycle's pop wish, registered trailer and dropping flags, and the stack head
mirror, with a check that the mirror always equals the head.

## Each check seen to fail

Each check was run on a copy of its model with one fault planted
(`build/event/mut/mutate.py`, not committed).

| Mutant | Model | Result |
|---|---|---|
| M1 later events may take the last reserve core | protocol | "a later event took the last reserve core", 14,559 states |
| M1b the same without that assertion | protocol | no error in 33.5 M states: at this size the pool cannot fill |
| M2 no closure on loss | protocol | "no event waits on a link that is down", 47 states |
| M3 no silence timeout | protocol | deadlock, 277,554 states |
| M4 restored header taken from any link | event_rules | "module behind a wrong restored header sent", 81,607 states |
| M5 no loss of sync for a header far behind | event_rules | no error: the silence timeout rescues it once the senders stop |
| M6 join at newest + 1 | event_rules | no error: the join distance decides error bits, not safety |
| M7 S2 does not mask the core in S3 | dispatch | "two modules committed to one core", 893 states |
| M8 no S2 term in the reserve count | dispatch | "a later event took the last reserve core", 215,521 states |
| M9 the S2 term for every request | dispatch | watchdog, 510,800 states |
| M13 no exclusion of the core in C2 | dispatch | "a later event took the last reserve core", 259,219 states |
| M10 free entries applied without the ring check | merger | no error: the hold-off alone keeps stale entries out |
| M11 pop and push in one cycle | merger | stack invariant, 5,018 states |
| M12 no hold-off | merger | "blocks freed while the output side still copies them", 101,936 states |
| M14 mirror refreshed while its stack moves | merger | "stack head mirror differs from the head", 5,019 states |

M8 and M13 first passed the second dispatch model. Its reserve check counted
a core whose commit had not yet reached the core's state as still free; the
check now counts such a core as taken, and both mutants fail.

`run.sh` itself fails with exit 1 when rumur is missing from `PATH`, when
`LIMIT=5` cuts every search off, and when `dispatch.m` is replaced by mutant M7
("two modules committed to one core").

## Not checked

Events with no module on a link (245 s with them), more than one loss, upset
or skip per run, event numbers wrapping round, latency, and a pool full of
later events, which the model size cannot reach. The ring check on free
entries is never needed in the models. The models do not check an event's
error bits, so the error from a restored or mismatched trailer (review row
A3) is checked only by the testbenches.

## Rerun of the cycle models against the RTL of commit `f95611e`

The dispatch and the merger changed after the cycle models were last run:
the queue budget derived from the cycle cap of 512 (`7e25dd2`), the input
slices and their head decode (`55adb72`, `0413895`), the merger's FIFO port
registers (`849771f`), the per-link fit and budget vectors and the one-hot
S0 grant (`aa62a0e`, `1d65782`) and the merger's path cuts (`1c64220`,
`44aaecc`). The core's early start (`2ff087b`) changes when a module can end.
We compared `dispatch.m` and `merger.m` with `event_dispatch.v` and
`event_merger.v` of `f95611e`, which is also the RTL of `8375b8a`, register by
register. The message models follow the rules of `doc/events.rst`, and the
event table has changed since `d51cc0a` only in its status counters, so
`protocol.m` and `event_rules.m` are unchanged.

| Model | RTL | Model before | Now |
|---|---|---|---|
| dispatch | a wish needs the head offered and not taken a cycle before (`settled`) | wished for a head in its first cycle | the same one-cycle wait |
| dispatch | the oldest flag is two cycles old: the merger registers the oldest event, the dispatch its compare per link | one cycle old | two cycles old |
| dispatch | S3 takes the lowest blocks of the core's free mask registered at S2 | lowest blocks free at stage C | blocks of the S2 mask, each checked to be still free at C |
| dispatch | the budget counts units apart from blocks, `units(h1) + units(h2) <= 40` | units equal to blocks and a budget of 2, so with two blocks per core the budget never refused a module that fit, and no check of the budget | link 0 sends one block of two units, link 1 one block of one unit or two blocks of two units, budget 3, checked at every commit |
| dispatch | the reserve rule holds for every module of a later event | checked with the request's own oldest flag | checked against the oldest event of the model's state, so a wrong flag is caught |
| dispatch | fit and budget vectors read `nfree` and `room` of the cycle before, so a return from the free port at cycle t is in `nfree` at t + 2 and in the vectors at t + 3 | already so | unchanged |
| dispatch | early start: a module can start at its first hit, but ends only after its last | a core may end its running module in any cycle after the first descriptor word | unchanged, it covers the early start |
| merger | the sequencers write into a two-word stage (`cmd_head`, `cmd_next`) whenever `cmd_next` is empty, and the stage writes the 16-entry FIFO when it has room | wrote straight into a two-entry FIFO | the stage in front of a one-entry FIFO, emptied while `out_in_reset` is high |
| merger | each free FIFO is read into a one-entry register when it is empty, and the port takes the registers in turn, dropping the entry while commands are held | the port read the FIFO heads directly | the registers and their turn |
| merger | the drain ends on the registered `ring_used`, a cycle after the last reclaim | ended in the cycle of the last reclaim | as the RTL |
| merger | `pop_valid` is registered in the cycle after the head update and the table counts it a cycle later | `pending` fell in the head update cycle | two cycles later |
| merger | the completion candidate is picked from the offers less the core granted in that cycle | picked after this cycle's grant update | as the RTL |

What the models still leave out is listed in the event page (*Ordering
model*): hits on the dispatch buses, the units table and the hit room compare
(checked apart over every hit count and room in `aa62a0e`), the cores' done
queue, the one-cycle engine, the merger's unread blocks, the open test and
the restart. The model's wish also ignores `link_down` in the cycle it rises,
because the model's engine takes the loss into the link state at the end of
that cycle, so it may pick a request that S3 then cancels. The RTL's wish
falls in that cycle.

The dispatch watchdog of 20 cycles still passes. A probe with 17 cycles
fires after 1,765,732 states: link 0's request finds no core at S2 twice and
is then cancelled at S3 by the loss of link 0, and link 1's module, which the
unpipelined policy could place all along, is only in S3 when the watchdog
fires. A bound of 18 cycles passes (5,039,848 states, 107 s), so no
placeable module waits longer than that, and the bound stays at 20.

No model found a counterexample against the present RTL, so no unit bench
case was added.

### Results

`OUT=build/formal_final make model` on the models of commit `f0bfa03`, beside
other jobs (load average about 22 on 15 cores), all passing:

| Model | Detection | States | Rules fired | Time |
|---|---|---|---|---|
| protocol.m | stuck | 19,142,978 | 93,312,298 | 119 s |
| event_rules.m | stuck | 30,848,747 | 117,199,681 | 139 s |
| dispatch.m | watchdog | 5,039,848 | 46,191,596 | 114 s |
| merger.m | stuttering | 758,130 | 81,959,947 | 124 s |

On the same machine earlier the same day the models as they were before this
rerun gave 3,099,866 states (92 s) for dispatch.m and 406,020 states (58 s)
for merger.m. A first version of the new dispatch.m drew the two-unit choice
for link 0's modules by a rule parameter as well, with a budget of 2. It
passed with 16,908,022 states but took 596 s, past the limit, so link 0 now
always sends two-unit modules. merger.m has a one-entry command FIFO behind
its stage. We did not run the stage in front of the old two-entry FIFO, which
would hold four commands per link. Times move by a factor of about two with
the load of the machine (see the second run below), and protocol.m is then
the first to come near the limit.

To see that the new registers are exercised, we added one false invariant at
a time to copies of the models. "The command stage is never full" fails
after 1,893 states and "both free registers are never held at once" after
82,330 in merger.m, and "the S2 mask is the free set at C" fails after 2,447
in dispatch.m, so a block does come back between S2 and C.

### Each model seen to fail

`python3 formal/mutants.py` plants one fault at a time in a copy of a model.
All eight are caught, and the script exits 0. The state counts vary a little
between runs because the search runs on 15 threads.

| Mutant | Model | Fault | Result |
|---|---|---|---|
| no_closure_on_loss | protocol | a lost link leaves its events waiting | "no event waits on a link that is down", 43 states |
| restored_header_from_any_link | event_rules | a restored header is taken from a link that has not joined | "module behind a wrong restored header sent", 17,589 states |
| budget_ignored | dispatch | every core passes the budget test | "a module queued over the queue budget", 159,686 states |
| mask_all_free | dispatch | S2 registers every block as free | "a block of the S2 mask was taken meanwhile", 7,341 states |
| idle_without_busy | dispatch | the base idle vector leaves out the busy flags | "committed without enough free blocks", 12,807 states |
| every_module_oldest | dispatch | the oldest flag is set for every link in an event | "a later event took the last reserve core", 73,223 states |
| stage_kept_in_reset | merger | the command stage is not emptied in an output reset | "module header outside an event", 7,016 states |
| free_register_against_other_ring | merger | a free register is matched against the other link's ring | deadlock, 22,731 states |

The budget counterexample runs 19 cycles. Link 0's module of event 0 (two
units) goes to core 0, link 1's two-block module to core 1, and core 1
finishes. Link 0's module of event 1, two units again, then commits to core
0 behind the running one, four units against three. The `idle_without_busy`
trace is the hazard named in the RTL: the fit vectors miss a commit in C3,
and without the busy flag the base vectors offer that core again, so S3
commits into blocks that the earlier module already holds.

Two faults that we tried in the free registers are not caught, and we count
them as equivalent. An entry applied during the hold-off still has to match
its ring head, and no copy enters a ring during the hold-off. An entry kept
in its register through the hold-off is taken in the first cycle after it,
before any new copy can be in a ring.

`mutants.py` fails (exit 1) when a mutant is not caught, when its text to
replace is not found in the model, when a mutant named on the command line
does not exist, and when rumur or gcc is missing. Given the equivalent fault
above (an entry applied during the hold-off) it printed "no error found", and
given a text that is not in `merger.m` it said so, and a `PATH` without rumur
gave "rumur not found" and exit 1.

### Done queue

We also tried the cores' done queue in a copy of dispatch.m. A finished
module waits in a two-entry queue until a new rule parameter lets the merger
latch it, a core may not end a module while two dones wait, and a core with
empty slots and two dones waiting reads as not idle, as `in_idle` does. That
version passed with 7,649,965 states and 90,235,660 rules fired in 266 s,
with the machine's load average at 6 when it started and 20 when it ended. It is
too close to the five-minute limit to keep, so the committed model still has
no done queue.

The second run of `make model` on this branch's head, beside that copy at
first, gave the same states with protocol.m at 239 s, event_rules.m 186 s,
dispatch.m 142 s and merger.m 193 s. Under that load protocol.m comes within
a minute of the limit.

### Not checked

The cores' done queue, hits on the dispatch buses, the units table and the
merger's unread blocks are still outside the models (see above). The unit
testbench was not rerun, because neither the RTL nor its cases changed.
