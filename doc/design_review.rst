Design review
=============

The architecture was reviewed against the requirements by working concrete
cases through it, and then fixed. Rows R1 to R10 are the faults found in the
architecture, and rows C1 to C5 the faults found afterwards in the fixed plan.
Rows A1 onward come from the same kind of review of the later architecture
changes: the pool of 12 cores with a waiting module in a busy core's second
slot, output RAM taken in 32-word blocks, the event table's forward window,
join event and silence timeout, and the merger's registered FIFO flags with
one free entry per copy. Tests and runs refer to a fault by its identifier.
A cover that does not exist yet is marked pending.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Core output read in order deadlocks the merger. Link 0 finishes event
       10 and sends a module of event 11 to core 5, whose clusters wait
       because the merger is on event 10. Core 5 then takes link 3's last
       module of event 10, and its clusters land behind event 11's. The merger
       cannot reach them, event 10 never closes, and the crossing FIFOs
       overflow about 10 us later.
     - serious
     - Each module has its own blocks of the core's output RAM and is read by
       its descriptor, so a module of an older event is never behind a later
       one. Its blocks are free again only once the merger has sent them.
     - Murphi model of the event protocol (``formal/protocol.m``, ``make
       model``). Top case ``hand_stall``, link 0 held back 3 us in mid-event
   * - R2
     - A one-domain reset corrupts a crossing FIFO. The core reset asserts with
       the read pointer at 300 and rx2's write pointer at 310. The read pointer
       drops to 0 at once, six Gray bits flip together, and after the release
       the read side replays 310 words from address 0, including an event
       already sent.
     - serious
     - Crossing pointers and their synchronizers are reset only at power-on.
       Both ports are blocked while either side is in reset, and the read side
       flushes to the synchronized write pointer once both are out.
     - unit bench ``tests/unit/async_fifo_tb.v`` (one-side resets in traffic,
       a transfer in the first cycle after each). Top cases
       ``hand_reset_<domain>``, each domain reset alone in mid-traffic
   * - R3
     - A skipped event or an early rejoin leaves an event open forever. Link 3
       sends event 9 and then the header of event 11, so event 10 waits for it
       forever. Link 2 returns at header 13 while events 11 and 12 are open,
       and they wait for trailers that never come.
     - serious
     - Members are fixed when an event opens. A header that jumps ahead closes
       the skipped events for that link with empty error trailers, an older
       header is dropped, a link beyond the skew limit is out of sync, and a
       link rejoins only at its join event (see C1).
     - Murphi model of the event protocol. Top cases ``skipped_events``,
       ``skew_limit``, ``rejoin_after_clock_loss`` and
       ``rejoin_after_framing_loss`` (``doc/testbench.rst``)
   * - R4
     - Reloading per cluster makes module time quadratic. A noisy chip gives
       256 isolated hits in one band. Each pass reads out one single-hit
       cluster and re-reads every buffered hit, about 32,900 reads or 411 us.
       A module of 128 two-hit clusters takes about 16.5 cycles per hit, 53 us
       on an idle core.
     - serious
     - A pass reads out every cluster that it can show complete inside the
       window before it reloads. A module stops at the cycle cap, now 512
       cycles (row A6), and flushes its remaining hits as flagged single-hit
       clusters, and the latency budget uses the worst case under the cap
       (1,027 cycles).
     - core cases ``adversarial`` (isolated band, dense pairs, column stack)
       and ``cap``. The latency of a capped module at full rate is pending.
       The full-rate run (``runs/full-rate.md``) had the cap of 2,048, under
       which its largest module (201 hits) took T = 1,128
   * - R5
     - Reloads out of column order split small clusters with no flag. A
       window seeded at column 0, row 50 spills Q (column 4, row 61) and later
       writes the leftover P (column 3, row 60) behind it. The next window is
       seeded on Q with origin column 4, P lies left of it, and {P, Q} leaves
       as two clusters with no flag.
     - serious
     - The circular buffer holds a spill queue and a leftover queue, each in
       column order, and a reload merges them by double column, so no hit is
       ever left of the new origin.
     - model assertion that no loaded hit lies left of the origin, and the
       same check in the core RTL, which stops the simulation in every core
       case (``doc/core_rtl.rst``, simulation checks). Core case
       ``adversarial`` (reload order)
   * - R6
     - The split flag is blind beyond window column 7. A nine-column cluster
       still has (8, 51) unread when the load stops at (9, 200), because double
       column 4 arrives scrambled. Both parts leave with no flag.
     - moderate
     - The load stops only beyond a guard double column, the core keeps the
       hits just beyond each window edge, and the remaining hits of a split
       cluster carry a mark so that both parts are flagged.
     - core case ``adversarial`` (right, above, below, corner and left-mark
       edges)
   * - R7
     - Link-loss closure waits for core slots. Link 2's clock stops mid-event
       while its decoder is stalled with about two modules in its crossing
       FIFO. Those modules need slots that free only as older events close,
       so the error trailer comes well after 20 us.
     - serious
     - On the down flag the decoder drops and counts the undispatched words,
       and the error trailers go straight to the event table with no core
       slot.
     - decoder cases ``hand_link_down`` and ``hand_link_down_filling``. Top
       case ``hand_stall_loss``, a clock stop with the pool full, measuring
       loss to closure
   * - R8
     - Striping with a two-link barrier overloads one output link. With three
       256-hit modules finishing last in an event of 160 modules, alternate
       striping gives one link about 1,087 words per 10 us event against its
       1,000 slots, and the barrier makes the backlog grow every event.
     - serious
     - A completed module goes to the output link with fewer words queued,
       and the links advance through events independently. A module has one
       header and no trailer, and sync words are sparse, so a saturated legal
       input needs 1,974 of 2,000 words per event.
     - full-rate run with nothing merging, reporting each link's occupancy
       (``runs/full-rate.md``). It fails: such input costs 11.24 cycles per
       hit and 12 cores take 85 M hits/s
   * - R9
     - The oldest event's module queues behind a running module. The last
       module of an event, 256 hits, takes the second slot of a core that has
       just started another 256-hit module, and its last cluster leaves about
       59 us after its last hit.
     - serious
     - Modules go to idle cores first, one idle core is always kept for the
       oldest open event, and a module queues behind a running one only if
       both still fit the latency budget.
     - event unit cases ``reserve_core_kept`` and
       ``full_pool_later_modules``, top case ``reserve_core``. The full-rate
       run (``runs/full-rate.md``, largest 15.4 us) has no module over 201
       hits, so it never meets this case
   * - R10
     - Grade 7 has no spare cycles per hit. With 24 cores at 80 MHz the 20 %
       margin needs exactly 10.0 cycles per hit. A restructured core with a
       register in its readout loop reads a three-hit single-column cluster in
       5 cycles, giving about 10.7 cycles per hit and a 12.5 % margin.
     - serious
     - The gate for each grade is a pool capacity of at least 192 M hits/s on
       the model's mix, and the pool grows if the restructured core needs more
       cycles (27 cores at 11 cycles per hit fit the device).
     - pool capacity measured at each grade (pending)
   * - C1
     - A recovered link that trails the others can never rejoin. Links 0, 1
       and 3 have opened event 40 when link 2 comes back in event 37. Link 2
       may rejoin only at a header newer than every opened event, but by the
       time it sends header 41 the others have opened 44, so it stays behind
       and is never live again.
     - serious
     - On recovery the link gets a join event ahead of the newest opened event
       by more than the skew limit, which the others have not opened yet. The
       link is a member of that event and every later one, and its words
       before it are dropped and counted.
     - Murphi model of the event protocol (link back). Top cases
       ``rejoin_after_clock_loss`` and ``rejoin_after_framing_loss``, a
       trailing link lost and found again
   * - C2
     - Finished modules of later events fill the core slots and stop the pool.
       Link 3 is late with event 20. Links 0 to 2 fill 23 cores with finished
       modules of events 21 to 23, and the idle core kept for event 20 takes
       its first late module. Its second 256-hit module can neither queue
       behind the first (the two caps do not fit the budget) nor find a slot,
       because every other slot holds a finished module that the merger may
       not send before event 20 closes.
     - serious
     - The output RAM is divided into 32-word blocks that a module takes by
       its hit count, the input slot is free as soon as the module is
       clustered, and output space is reserved for the oldest event.
     - Murphi model of the event protocol (blocks and reserve). Top cases
       ``hand_stall`` and ``hand_stall_loss`` in ``make test``, and the
       300-event full-rate run of ``runs/full-rate.md``
   * - C3
     - One wrong event number on one link takes all four links down. A bit
       flip turns link 1's header of event 1,000 into 9,192. Opening every
       event up to 9,192 leaves the other three links more than the skew limit
       behind the newest event, so all of them fall out of sync.
     - serious
     - A header opens events only within a forward window beyond the newest
       opened event. A header beyond the window is dropped and counted, and
       only its own link goes out of sync and rejoins later. Since row A4
       the window is counted from the reference event.
     - Murphi model of the event protocol (upset event header). Top cases
       ``upset_header_far``, ``upset_header_near``,
       ``upset_header_window_edge`` and ``upset_header_behind``
   * - C4
     - A register access to a receive domain with a stopped clock hangs the
       control port. Link 2's forwarded clock stops. Its domain is not in
       reset, so the bridge's request is never acknowledged, and every later
       access waits behind it, including the read that would show which link
       died.
     - serious
     - An access with no acknowledge within 256 eth cycles (2.048 us) ends
       with a time-out status, and the domain is blocked until its handshake
       is back in step, so a late acknowledge never answers a newer request.
     - unit bench ``tests/unit/control_port_tb.v``, case with a stopped rx2
       clock (time-out, blocked, other domains served, unblocked when the
       clock returns)
   * - C5
     - The crossing delay limit lets Gray pointers be misread. The free FIFO's
       write pointer crosses from out (10 ns) to core (12.5 ns). Bit 0 arrives
       11 ns after bit 1, which passes a limit against the receiving period,
       yet a core edge can read a value that was never written.
     - serious
     - Every Gray pointer has a bit-to-bit skew limit of half the sending
       period, with the clock skew at its source flip-flops included,
       checked on the routed delays.
     - routed crossing report (``flow/crossing_report.py`` in ``make full``)
       on the committed seed. It passes on the routed top level with 2
       cores, 51 groups on grade 8 and 77 with the control port on grade 7
       (``runs/full-size-grade8.md``, runs 7 and 10). The 12-core pool has
       not routed yet
   * - A1
     - The pool's capacity is counted without the transfer into an idle core.
       The gate uses the cores' own cycles (4.957 per hit, 193.7 M hits/s for
       12 cores), but a core that takes a module while idle waits the h + 4
       cycles of its transfer before the first Start. Under the queue budget
       a module of 35 hits or more can wait in a second slot only behind a
       module of at most 17 hits, and such modules carry 55.6 % of the mix's
       hits. In the full-rate run at 160.4 M hits/s, 5,546 of the 19,200
       modules went to an idle core, and the cores spent 82.8 % of the time
       clustering and 9.6 % waiting for their own transfers (core 0 98.7 % in
       all). That is 5.53 cycles per hit, about 174 M hits/s. Pairing the
       same modules at random under the budget gives 5.56 cycles per hit and
       173 M hits/s. The pool is about 10 % short of the 192 M hits/s gate,
       and its margin over the rated rate is about 8 % instead of 20 %.
     - serious
     - The gate is measured as the pool's sustained rate, the closest event
       spacing of the mix that passes at the pins. A core starts a module
       once its first hit is in the slot. The engine fetches at most one hit
       per cycle, the rate of the write, so every fetch stays two cycles
       behind its write and T is unchanged. The queue budget is counted with
       the cap of 512 (40 units), so two modules of up to 62 hits can share
       a core. At the rated rate the pool now takes 5.04 cycles per hit, 0.11
       of them waiting for a transfer, against 5.51 and 0.38. The reserve
       core is still kept, and the gate is still missed.
     - partly fixed, 177.4 M hits/s sustained against 163.7 before, 7.6 %
       short of the gate (``runs/full-rate.md``, *Queue budget and early
       start*). The mix at 192 M hits/s at the pins (8.33 us) drops words on
       every tree, and at 178.0 M hits/s link 3's own sender falls out of the
       skew limit. ``pair_within_budget`` and the gap check of the core cover
       the two changes
   * - A2
     - The 12-core pool leaves no room for the grade-7 core. On the cores'
       own cycles the gate needs at most 5.00 cycles per hit, and the mix
       costs 4.957, so a grade-7 core may add only 0.043 cycles per hit, one
       cycle for every seventh cluster (the mix has 0.298 clusters per hit).
       The restructured core of R10, with one more cycle per cluster, costs
       5.26 cycles per hit, 182.7 M hits/s before the losses of A1. The pool
       cannot grow to make up for it. A core places as 4,328 LUT sites, the
       12-core image packs at 93 % of the logic cells with the control port
       and has not routed, and R10's 27 cores would need 116,856 LUT sites
       for the cores alone, 140 % of the device. The 2-core top level reaches
       a core clock of 52.65 MHz on grade 7.
     - serious
     - A grade-7 core keeps the cycle rules of ``doc/core.rst`` exactly, one
       cell read per cycle, for example with a first-cell lookahead per
       column formed a cycle ahead, so that no loop spans the 168 cells. Its
       cycles per hit and the pool's sustained rate (A1) are the gate for
       grade 7. A larger pool is no fallback at this core size.
     - pending, pool capacity measured at each grade (as R10)
   * - A3
     - A link's share closes with no error on an event trailer that is
       restored or does not belong to its event. The decoder gives a trailer
       item the header's number, and the event unit uses neither the number
       nor the restored bit. (a) Link 0's header 0x65 has bit 1 flipped and
       reads 0x67, inside the forward window. Link 0 skips 0x65 and 0x66 with
       an error and enters 0x67 with its modules of 0x65, its real headers
       0x66 and 0x67 are refused, and event 0x67 goes out with link 0's hits
       of 0x65 and no error bit. (b) A slip moves link 2's word boundary one
       bit time later in mid-event. Each hit then reads with its row bits 5
       to 2 as the type, so one hit in eight becomes an event header or
       trailer (rows 32 to 35 and 44 to 47 modulo 64). The first of them
       closes link 2's share of the open event normally, a fake trailer
       directly and a fake header through the trailer that the decoder
       restores in front of it. That comes within a few dozen words, up to
       5.12 us before the framing loss is detected, so the event leaves cut
       short with no error although the link lost its framing while it was
       open. Case (a) was written for the window of 3, which takes 0x67 even
       while every link is still at 0x64. With the window of 2 it is taken
       only once another link has entered 0x65, so the top case has link 0
       trailing.
     - serious
     - Fixed in the decoder, the event engine and the model. The decoder
       marks an event trailer item whose word's number differs from the
       open event (payload bit 30), and the engine closes the link's share
       with an error when that mark or the restored bit is set. Where the
       header of (a) is taken, event 0x67 shows link 0's error, and in (b)
       the restored trailer or the fake trailer's number (a match only by
       chance, 1 in 2^24) does the same. A trailer word that is itself
       corrupted flags its event too.
     - top cases ``upset_header_bit_flip`` (case (a), 0x67 with link 0's
       error and no other error), ``upset_header_near`` (0x66, taken in
       place of 0x65, with link 0's error), ``slip_fake_header`` and
       ``slip_fake_trailer`` (case (b), 0x22 with link 2's error after a
       slip that fakes a header or a trailer), ``malformed`` (0x502 with an
       error on every link, from its mismatched trailer) and
       ``restart_upset_header`` (0x1010 with link 0's error as well), and
       decoder case ``restore`` (the mark on a trailer item). The four
       cases named first fail on the tree without the fix
       (``doc/testbench.rst``, *Event-rule cases*)
   * - A4
     - An upset header inside the forward window takes a trailing link out
       of sync. Links 0 to 2 have entered event 101, while link 3, after a
       heavy event 100, is still in 100 with ``pos`` 101, well inside the
       skew limit. Link 0's next header reads 104 in place of 102. That is
       the newest (101) plus 3, so it is taken and opens 102 to 104, and link
       3 is then 104 - 101 + 1 = 4 events behind and loses sync. Events 100
       to 104 close with link 3's error and link 3 rejoins at 108. It loses
       the rest of event 100 and all of 101 to 107 for one upset word on
       another link. The fix of C3 counted on every link having entered the
       newest event.
     - moderate
     - The skew limit and the forward window are measured from the newest
       event that some link entered at its own header without a skip. A
       header that jumps ahead still opens the events in between, but it
       does not move that reference, so one upset word reaches no other
       link. Fixed in ``formal/event_rules.m`` and ``formal/protocol.m``
       first, then in the model and the event table. With the window from
       A5 the case reads: link 0's header 103 in place of 102, two past the
       reference 101, and link 3 stays in sync. Taken literally the rule
       lets an event number missing on every link leave the reference
       behind, and the next header of every link falls outside the window.
       So a link that enters after skipping only events that other headers
       opened does move the reference (events page, Normal operation).
     - top case ``upset_header_trailing``, in which link 3 is still in 0x64
       when link 0's header of 0x66 reads 0x67. Link 3 must be a member of
       every event with no error. Without the fix it loses sync and 0x64 to
       0x67 show its error. ``formal/event_rules.m`` fails within a second
       with the old rule ("an upset header took another link out of sync"),
       and the model tests
       ``test_upset_inside_the_window_spares_a_trailing_link`` and
       ``test_event_missing_on_every_link_moves_the_reference`` cover the
       rule in the model
   * - A5
     - A member that stops sending data, with its clock and framing intact,
       stops the other links. Link 3 falls silent inside event E at full
       rate. Links 0 to 2 go on, and their finished modules of E + 1 to E + 3
       keep their output blocks until E is sent. The 12 cores have 192
       blocks, and later events may use at most 184 of them, because a
       reserve core keeps 8. On the 300 events of the mix those nine
       link-events need 174 to 217 blocks (median 194). Taking the modules in
       arrival order, the blocks run out before any of links 0 to 2 has
       finished its share of E + 3 in 42 % of the starting events with 184
       usable blocks, and in 79 % with 176. Then no link reaches the header
       of E + 4, and the skew limit, which would close E when E + 4 opens,
       never trips. E closes only at the silence timeout, 102.4 us after link
       3's last item. The crossing FIFOs of links 0 to 2 fill about 12 us
       after dispatch stops and drop words until E closes, some 2,500 a link,
       and events E to E + 3 leave 70 to 100 us after their last hits. With
       24 cores later events had 376 blocks, so this did not arise.
     - serious
     - The lead of the other links is bounded by the blocks. With S = W = 2
       (join distance 3) the skew limit closes E as soon as another link
       enters E + 3 at its own header, and six link-events of the mix need
       at most 148 blocks. This halves the skew that links may have. A
       silence time short enough to act first (about 10 us) would also end
       legitimate stalls such as the 25 us of ``hand_stall_loss``. Fixed in
       the event table, the model and the Murphi models, with the derivation
       on the events page.
     - top cases ``skew_limit`` (sync lost as E + 3 is entered),
       ``upset_header_near`` and ``upset_header_window_edge`` (window 2),
       ``upset_header_far``, ``upset_header_behind`` and the two rejoin
       cases (join distance 3), ``reserve_core`` (later events at most two
       ahead), event unit cases ``one_wrong_header`` and
       ``upset_at_window_edge``. Top case ``silent_link_full_rate`` has link
       3 fall silent in 0x300 with its clock and framing kept while links 0
       to 2 run at about 42 M hits/s each. 0x300 must show link 3's error
       and leave before any link sends the header of 0x304. Under Verilator
       with the cap of 2,048 it left 13.6 us before that header, and with
       the limits of 3 only at the silence timeout, while the crossing FIFOs
       dropped words
   * - A6
     - At the pins a lost link's error trailer cannot come within 20 us. The
       specification meets the bar in the event table (about 5.4 us), but
       the requirements ask for the open events to be closed with an error
       trailer, and a trailer leaves only after every dispatched module of
       its event. Link 2's clock stops at t = 0 while event E is open, and
       E's 256-hit module from link 0 went to an idle core at -0.5 us and
       reaches the cap. It ends after 259 + 2,563 cycles at 34.8 us, and the
       copy of its 256 clusters puts E's trailer with link 2's error at about
       38 us. With the mix, ``hand_clock_pause`` measures 27.3 us, because the
       trailer waits behind the older open events.
     - serious
     - The table closure cannot stand for closed, so the cycle cap comes
       down from 2,048 to 512 cycles. A capped 256-hit module then ends
       1,287 cycles after its dispatch, and when it is the event's own last
       module the trailer leaves 19.97 us after the loss (``doc/budgets.rst``,
       *Link-loss closure*). With three more capped modules ending beside it
       the sum is 22.59 us, which is not met. That needs a cap of 304 or
       less, and the model's mix already stops 2.97 % of its modules at 384
       and 10.19 % at 256 (1,000 events, ``report --cap``,
       ``runs/model-mix.md``). At 512, 0.86 % are stopped and 1.36 % of the
       components are split against 0.81 %. The latency and queue budgets
       follow the cap. The dispatch keeps the queue units of the old cap,
       which remain safe.
     - partly. Met where the event's own last module is the capped one. Top
       case ``hand_cap_clock_loss`` loses link 2 just after the last module
       of its open event, a capped 256-hit column stack, and measures
       16.3 us (35.1 us with the cap of 2,048). Not met with four capped
       modules ending together (22.59 us), which is arithmetic only and has
       no case. Not met either in ``hand_clock_pause``, which measured
       24.5 us (22.7 us on commit ``593f8ec``), against 27.3 us with the cap of 2,048 (both with
       ``tb/run.py top <case> --sim verilator``). Its last trailer is of an
       event that opened without link 0 and waits for link 1's words, which
       leave the sender 15.7 us after the loss, so no cap removes the miss,
       and it stays a known miss (``tests/known_misses.txt``)
   * - A7
     - The budgets page (``doc/budgets.rst``) still plans 24 cores at 10
       cycles per hit. Its pool capacity (192 M hits/s), its 12.0 cycles per
       hit with no margin (6.0 for 12 cores) and its grade-7 rows of 27 and
       29 cores no longer hold. Its LUT plan of 53,200 (63.6 %) is about
       24,600 below the 12-core image, which packs at 93 % (about 77,800
       logic cells) with the control port, 46 % over the plan. Block RAMs
       come to about 95 (4 in the crossing FIFOs, 16 in the decoders, 48 in
       the cores with their output RAMs, 2 in the merger's store and 25 in
       the control port and spies) against 140 planned, and the 140 leaves
       out the merger's store. Multipliers are 48 against 96.
     - minor
     - The page is derived again for 12 cores from the measured figures, with
       the sustained rate of A1 as the pool's capacity. It should say that
       LUTs, not block RAMs or multipliers, limit the pool.
     - utilization in ``runs/full-size-grade8.md`` (runs 3 and 8). The page
       is now derived for the 12-core pool with the sustained rate of A1

Device note
-----------

This is a fact of the device found during the review, not a fault.
CLKDIV_L0 takes only ECLK0 of bank 6 or 7 and CLKDIV_L1 only ECLK1, and
CLKDIV_R0 and CLKDIV_R1 do the same for banks 2 and 3. So the two receivers
on a side must use different edge-clock indices. The assignment is in the
clock and reset plan (``doc/clocks.rst``), and the pin plan's check confirms
it against the Trellis database.
