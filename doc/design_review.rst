Design review
=============

The architecture was reviewed against the requirements by working concrete
cases through it, and then fixed. Rows R1 to R10 are the faults found in the
architecture, and rows C1 to C5 the faults found afterwards in the fixed plan.
Tests and runs refer to a fault by its identifier. A cover that does not exist
yet is marked pending.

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
       window before it reloads. A module stops at the cycle cap of 2,048
       cycles and flushes its remaining hits as flagged single-hit clusters,
       and the latency budget uses the worst case under the cap (2,563
       cycles).
     - core cases ``adversarial`` (isolated band, dense pairs, column stack)
       and ``cap``. Latency tail of the full-rate run (``runs/full-rate.md``)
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
       same assertion in the core RTL (pending). Core case ``adversarial``
       (reload order)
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
     - latency tail of the full-rate run (``runs/full-rate.md``), largest
       15.4 us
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
       only its own link goes out of sync and rejoins later.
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

Device note
-----------

This is a fact of the device found during the review, not a fault.
CLKDIV_L0 takes only ECLK0 of bank 6 or 7 and CLKDIV_L1 only ECLK1, and
CLKDIV_R0 and CLKDIV_R1 do the same for banks 2 and 3. So the two receivers
on a side must use different edge-clock indices. The assignment is in the
clock and reset plan (``doc/clocks.rst``), and the pin plan's check confirms
it against the Trellis database.
