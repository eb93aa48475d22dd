Event unit RTL
==============

The event unit in ``rtl/event/`` implements the rules of ``doc/events.rst``
exactly, with the ports of ``doc/formats.rst``. This page says how the RTL is
split, what it costs and how it is checked. The rules themselves are only on
the events page.

Modules
-------

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Contents
   * - ``event_table.v``
     - ``event_table``
     - the event engine, the state of each input link and the 16-entry table
   * - ``event_dispatch.v``
     - ``event_dispatch``
     - the four-stage dispatch pipeline, the per-core blocks, busy flags and
       queue budget, the four dispatch buses, and the drop of items that no
       event takes
   * - ``event_merger.v``
     - ``event_merger``
     - the completion arbiter, the per-event stacks in one 512-word RAM, the
       two output sequencers, the copy rings, the free port, the FIFO port
       registers and the output reset drain and hold-off
   * - ``event_slice.v``
     - ``event_slice``
     - the input slice of each decoded stream
   * - ``event_unit.v``
     - ``event_unit``
     - the three parts wired together with the slices and ``count_pulse``

The table registers live in ``event_table``. The engine alone changes
``member``, ``done`` and ``error``. The commits of dispatch and the pops,
passes and drop marks of the merger come in as one-cycle strobes and update
``pending``, ``overflow``, ``cap``, ``dropped`` and ``sent`` in the same
always block.

Input slices
------------

Each decoded stream enters through ``event_slice``, a head register and a
skid register with a registered ``dec_ready``. The engine and the
distributor see only the head, and their take moves only the slice. Without
the slice, the take decision (the dispatch's ``commit_k`` and ``drop``, the
table's take, ``s3_ok``, ``link_touched``) ran from a decoder's output stage
to ``dec_ready`` and back into the decoder's output stage, its ``commit``,
``given``, ``withdraw`` and held-hit counters, all in one cycle. On the
routed 2-core top level that loop was the worst core-clock path on every
recent build (11.6 to 13 ns, almost all routing), and the core reset reached
it too through ``dec_ready = rst ? 0 : ...``.

The slice must not give a module away on its own. A module header and the
hits behind it are tagged when they enter. The tags clear when the unit takes
the tagged header, and ``dec_commit`` tells the decoder one cycle later. The
unit takes no module header while ``link_down`` is high, so on a down edge
the commit already covers every take, and the slice and the decoder drop
their tagged items in the same cycle. A plain skid buffer would have taken
the header, the decoder would have counted the module as dispatched for its
trailers, and if the link went down before the unit took it, the module
would have been lost with its event left open.

In the hits of a given module the slice passes one item per cycle with one
entry in use, and it is full only while the distributor waits between the
commit and its first hit. After a stall the skid entry covers the cycle in
which ``dec_ready`` is still low, so the core port sees no gap. The slice adds
one cycle of latency to every item.

The take decisions read four flags that the slice decodes when an item
enters and keeps beside it in the head and skid registers (``out_info``).

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Read by
   * - 0
     - module header (kind 1)
     - dispatch wish, commit and drop
   * - 1
     - module header of more than 256 hits
     - dispatch wish and drop
   * - 2
     - hit (kind 2)
     - dispatch drop
   * - 3
     - event header or trailer (kind 0 or 3)
     - engine item select

The slice works out its next state twice, once for a take and once without,
and the take only selects between the two. The skid entry is written on every
push, because a push always finds it empty, so the take does not reach its
enable. On the dispatch side every input of the take is now a flip-flop or a
LUT of flip-flops: the transfer step is one-hot, and the commit test of S3 is
registered per link (``s3_go``). The commit registers (``c_tag`` to
``c_room``) and a link's module fields (``xleft``, ``xcore``, ``xdesc0``)
are loaded on every cycle in which they are free, because they are read only
after a commit, which takes more than a hundred enables off the commit. The
engine prepares its take one-hot in the cycle before the apply, so only
``gone`` gates it.

The queue units of a link's head module are looked up from its hit count,
with a case up to 15 hits and ``17 + floor((h + 1)/16)`` from 16, and
registered with the module's other fields. The table follows the core's
cycle cap of 512 and must be derived again if the cap changes
(``doc/events.rst``, *Cycle bound and queue budget*). The budget test itself
does not look units up. At the commit, S3 turns the units left to a core
(``40 - units(h1)``) into a hit room, the smallest hit count that no longer
fits, and the per-core ``room`` register holds that. A head of h hits passes
when ``h < room``, which is exactly ``units(h) <= 40 - units(h1)``. For
example, a running 62-hit module (20 units) leaves 20 units and a room of 63
hits, so a 62-hit module may queue behind it and a 63-hit module may not.
``hit_room`` must be derived again with ``units``.

Suspect trailers
----------------

A trailer item with its restored bit or its mismatch mark closes the share
with ``error``. The engine works this out in the decide cycle, beside
``e_op``, into two registers: ``e_error_set`` (the operation sets an error
bit) and ``e_error_tag`` (the entry it goes to, ``pos - 1`` for a trailer
and ``pos`` for a skip). The prepare cycle sets the error bit from these
two registers for a skip as well, so it no longer reads the ``pos``
multiplexer for its error bits, and no path of the engine grew. The decoder
does the number compare it already made for its mismatch counter and
carries the result in the item (bit 30), so the unit has no comparator for
it.

Reference event
---------------

The limits are parameters of ``event_table``: ``SKEW`` and ``WINDOW``, both
2, and ``SILENCE``, 8,192 cycles, with the join distance derived as ``JOIN =
SKEW + 1``. ``event_unit`` instantiates the table with these defaults. The
skew limit and the forward window are measured from the reference event
(``reference``), which only the engine's enter and restart operations write.
The registers below carry the new condition so that no existing path of
the engine gets deeper.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Written
     - Contents
   * - ``reference``
     - 24
     - apply
     - the reference event
   * - ``jumped``
     - 4
     - apply
     - per link, the header being taken has skipped an event
   * - ``opened_here``
     - 4
     - apply
     - per link, the header being taken has opened an event
   * - ``past_reference``
     - 1
     - compare
     - the item's number is newer than ``reference``
   * - ``e_moves_reference``
     - 1
     - decide
     - ``past_reference``, no restored bit, and not both ``jumped`` and
       ``opened_here`` for the link

The skew test subtracts ``pos`` from ``reference`` (``lag``) instead of from
``newest``, beside the ``lead`` subtraction that the member and waiting
tests still use, so it costs four 24-bit subtractors and no depth. The far
behind and window tests of the compare cycle subtract from ``reference``
instead of ``newest``, and ``past_reference`` shares the window's
subtraction. The apply of an enter writes ``reference`` from
``e_moves_reference`` alone.

With both changes ``event_table`` alone (``yosys synth_ecp5 -nowidelut``)
grows from 1,845 LUT4, 256 CCU2C and 1,025 flip-flops to 1,910, 303 and
1,065. The unit has not been placed, routed or timed since, so the figures
under Size and timing are from before these registers.

Returned blocks
---------------

A module owns the blocks its hits need, but the output link reads and
returns only the blocks its clusters fill (``doc/output.rst``). The merger
keeps the blocks a copy reads in the copy ring and matches the free entry
against them. The blocks the copy never reads are freed through the free
port in the cycle the copy command enters the command stage. A ring that
matched the OR of all list entries instead would drop every such return as
stale, hold the ring head for ever and stop the output after 16 copies per
link, which is what a 12-core pool showed in the top-level ``mix_short``
case with 315 of 4,164 words out.

A wider copy ring holding both block masks was tried first. Out of context
it put the ring match on the critical path in three seeds of four (97.1 to
105.5 MHz), which is why the unread blocks are freed at the copy command
instead.

FIFO port registers
-------------------

The command and free FIFOs belong to the output side, and their flags are
decoded there from the Gray pointers and from both domains' resets. Out of
context those flags are ports and are not timed. In the top level the merger
used to read a free entry, decide a command write from it and from
``cmd_wr_full``, and move its sequencer and stack-head mirror on that write,
all in one core cycle, so one path ran through both FIFOs. The merger now
keeps every flag one LUT away from a flip-flop.

Each free FIFO is read into a one-entry register whenever the register is
empty (``free_rd_en`` is ``!free_held & !free_rd_empty``), and the free port
takes its entries from the two registers, alternating as before. A return
reaches the free port one cycle later than before, and a link hands over at
most one entry every two cycles, which is plenty for one entry per copy.

Commands go through a two-word stage per link (``cmd_head`` and
``cmd_next``). The sequencers write into the stage whenever ``cmd_next`` is
empty, and ``cmd_wr_en`` is ``cmd_head_valid & !cmd_wr_full``, so a word is
offered only when the FIFO takes it. While the FIFO has room the stage passes
one word per cycle. When the FIFO is full the stage fills, and the sequencers
stop a cycle later. A command reaches the FIFO one cycle after it is decided
at the earliest. The unread blocks of a copy are still freed when the copy enters the
stage, which is safe because the copy never reads them.

The stage is emptied while ``out_in_reset`` is high, as the command FIFOs
are. Its copies are still in the rings and come back through the reclaim. A
free entry that sits in a register when the output side resets is dropped
and counted in the next cycle, like an entry read in the drain.

Inside an event the sequencer's write and its move to the next event depend
on registers only (``step`` and ``moving``). The event header is the one
command that waits on the open test, which compares the current event number
with the table's newest, and that test does not reach ``moving``, ``seq`` or
the stack-head mirror.

A link moves to its next event on its own ``moving`` flag, which reads only
that link's registers. It was written as ``dropping || step`` under the
trailer test, which is the same function, but ``step`` also decodes the free
port, and the free port reads the other link's drop flag. With both forms in
the netlist, synthesis built link 1's event change, ``closed_ok`` and
list-head enable through link 0's drop flag, a path that no input sensitizes
but that timing analysis sees: it was the worst core-clock path of three
grade-8 seeds of run 44 (``runs/full-size-grade8.md``). With the event change
on ``moving``, ``flow/fanin.py`` finds none of link 1's ``closed_ok``,
``phase``, ``cur`` and ``lhead`` flops reached from link 0's drop flag in the
synthesized 12-core netlist of commit ``1b48bdf`` (all 33 were reached in
that of ``90b6fc2``), and ``formal/equiv.sh`` proves the merger equal to the
one before the change (3,660 equivalence cells). Link 1's command write
still reads link 0's drop flag through the free port, as it must, since the
two links share that port.

Status outputs
--------------

The control port's event counters and levels (*Ports and registers*, event
counters) come from status outputs of the unit, next to ``count_pulse``,
which stays as it was for the unit bench. Each status output is a flip-flop,
and no status register feeds back into a decision, so no existing path of
the engine, the dispatch or the merger is longer. The new loads are on ``take_done``, the slice's take, the engine's
apply-cycle registers and the merger's pass strobes, one or a few flops
each.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Loaded from
   * - ``pulse_header``, ``pulse_skip``, ``pulse_old``, ``pulse_far``,
       ``pulse_rejoin``
     - ``event_table``
     - the applied operation (enter or restart, skip, a refusal with its
       cause registered beside ``e_op`` as ``e_old`` and ``e_far``, an entry
       with ``rejoining`` set)
   * - ``rejoining``, ``unsynced``
     - ``event_table``
     - set by a return or a loss of sync, cleared by an entry, a loss or a
       restart. They give the ``LINK_STATE`` code and the rejoin count
   * - ``error_applied``, ``error_ones``, ``error_backlog``,
       ``pulse_error_share``
     - ``event_table``
     - the ones of the prepared ``a_error`` bits, counted in the apply cycle
       and added in the next unless the operation was a skip, then paid out
       one per cycle from a 6-bit backlog per link
   * - ``left``, ``left_error``, ``left_dropped``, three 3-bit backlogs,
       ``pulse_closed``, ``pulse_error_event``, ``pulse_drop_event``
     - ``event_table``
     - the merger's pass strobes against ``t_sent``. Both links can retire
       an event in one cycle, so each count has a backlog
   * - ``last_header``, ``status_link_state``
     - ``event_table``
     - the number of an entered header, and the link state code
   * - ``open_count``, ``newest_seen``, ``status_open``, ``status_oldest``,
       ``status_newest``
     - ``event_table``
     - the ones of ``t_open`` and the newest event, sampled together, then
       the oldest as newest less the count plus one
   * - ``commit_overflow``, ``taken_hit``
     - ``event_slice``
     - the take of a module header with its overflow bit, and of a hit
   * - ``pulse_module``, ``pulse_hit``, ``pulse_overflow``
     - ``event_unit``
     - the slice's commit, hit and overflow pulses less the dispatch's drop
       pulse of the same item
   * - ``loaded``, ``load_split``, ``status_clusters``, ``pulse_cap``,
       ``pulse_split``
     - ``event_merger``
     - the completion latch, a cycle after ``take_done``

With ``yosys synth_ecp5 -nowidelut`` on the unit alone (24 core ports) the
status registers take the unit from 11,859 LUT4, 770 CCU2C and 4,155
flip-flops to 12,326, 809 and 4,474. The unit has not been placed or timed
with them.

The output path adds ``header_pulse`` beside its count pulses, the
registered command FIFO levels and, for ``CUT_EVENTS``, an ``in_event`` flag
per link with the core reset edge. Those last flops are reset by ``rst_out``
only, because ``out_reset`` rises with the core reset whose cut they report.

The status outputs were checked in the top-level cases with a monitor that
was not committed. It counted every pulse and printed the levels at the end
of ``mix_short``, ``skipped_events``, ``hand_clock_loss``,
``hand_reset_core``, ``upset_header_far``, ``upset_header_behind``,
``rejoin_after_clock_loss`` and ``hand_reset_out``, and the counts matched
the events, modules, skips and errors of each case's expected output. For
example, in ``upset_header_behind`` link 2 entered 9 of the 12 events and
showed 3 old headers, one loss of sync, one rejoin and one error share, and
in ``hand_reset_core`` both output links counted one cut event. Reading the
registers at the pins is left to a top-level counter case.

Size and timing
---------------

Out of context on grade 8 (``yosys synth_ecp5 -nowidelut``, then
``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq
107``):

.. list-table::
   :header-rows: 1

   * - LUT4
     - TRELLIS_FF
     - CCU2C
     - DP16KD
     - TRELLIS_DPR16X4
   * - 12,254
     - 3,964
     - 1,079
     - 2
     - 16

The port registers add 192 flip-flops to the 3,772 of the unit without them.

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
   * - Fmax (MHz)
     - 110.49
     - 99.16
     - 97.27
     - 98.12
   * - Critical path
     - S0 wish to the S1 oldest flag
     - table state through the restart to the engine item
     - table state through the restart to the engine item
     - table state through the restart to the engine item

The aim is 107 MHz, a third above the 80 MHz core clock, and only seed 1
meets it. Without the port registers the four seeds gave 108.03, 104.65,
99.68 and 103.71 MHz, limited by the dispatch pipeline and by the output
hold-off through the command write to the stack-head mirror. That merger
path is gone, and three seeds now stop in the event table instead, on the
restart decode that feeds the engine item (``st`` to ``restart_r`` to
``e_item``). The table is unchanged, so this is placement moving with the
larger netlist, but the restart decode is the next thing to shorten.

In context
~~~~~~~~~~

The FIFO flags are only timed in the top level, so we also route the whole
design with a pool of two cores (``flow/flow.py synth --cores 2``, then
``flow/flow.py pnr``, grade 8, router1). The worst path from an output-side
register into the event unit measures the port registers directly. The
path figures below come from a longest-path search over the routed SDF,
which gives nextpnr's own figure for the critical path (11.97 ns with the
port registers).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the port registers, seed 1
     - With them, seed 1
     - With them, seed 2
   * - Worst path from the output side into the event unit
     - 10.63 ns, 11 cells: free FIFO pointer synchronizer, ``rd_block``,
       ``fifo_read``, command FIFO write qualification, ``moving[1]``, to
       the ``lhead[1]`` enable
     - 7.57 ns, 3 cells: output-side core reset through the command FIFO's
       write qualification to the ``cmd_head[1]`` enable
     - 5.88 ns, 4 cells: core reset to ``cmd_next_valid``
   * - Worst path ending in the merger
     - 10.63 ns, the path above
     - 10.55 ns, 11 cells: ``sword[0]`` to ``unread``
     - 10.20 ns, 13 cells: hold-off count through ``room`` and ``step`` to
       ``seq[1]``
   * - ``clk_core`` Fmax
     - 86.36 MHz: decoder LIFO read index to the decoder output slot
     - 83.55 MHz: core reset net (3.60 ns) into the event table's item
       register
     - 93.20 MHz: decoder output slot to its discard counter

The FIFO flags now reach the merger through at most four cells, most of
them in the output side's own write qualification. The core clock of the
2-core top level is still set by paths outside the merger, and it moves by
several MHz between netlists that differ only in the merger. The largest of
those paths is the core reset, which leaves one register and fans out over
the whole core domain, so its routing alone took 3.6 to 7.5 ns in these runs. It enters
the event table and the decoders as a synchronous reset.

Handshake slice and 12-core area
--------------------------------

The 12-core top level packs at 93 % of the logic cells, so the unit was also
synthesized flat with ports 12 to 23 tied off as the top level ties them
(``yosys synth_ecp5 -nowidelut``), and packed out of context by
``nextpnr-ecp5 --pack-only``, whose TRELLIS_COMB count is the figure that
matters for the die.

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - TRELLIS_COMB
     - TRELLIS_FF
   * - Before the slices
     - 8,921
     - 782
     - 11,347
     - 3,307
   * - With the slices, fit and budget for the picked link only, one
       pending adder per entry
     - 8,699
     - 602
     - 10,477
     - 3,511

Each part alone, with ``CORES`` set to 12 where it has the parameter:

.. list-table::
   :header-rows: 1

   * - Part
     - Before (LUT4, CCU2C, FF)
     - After (LUT4, CCU2C, FF)
   * - ``event_dispatch``
     - 4,072, 333, 1,335
     - 3,653, 153, 1,239
   * - ``event_merger``
     - 2,985, 185, 951
     - unchanged
   * - ``event_table``
     - 1,998, 256, 1,021
     - 1,866, 256, 1,021
   * - ``event_slice``, four
     - none
     - 208, 0, 304

Below, LUT sites are LUT4 plus two per CCU2C. Taking one piece out at a time
shows where the rest goes. The 12 core data ports (four buses into 32 bits
each) take about 1,200 LUT4 of the dispatch, the completion descriptor
multiplexer of the merger (12 x 64 bits) about 540, and the block list built
after a commit about 300. The per-link, per-core fit and budget comparators
took about 890 LUT sites. Comparing only the link that S0 picks made the
dispatch 779 sites smaller. They were later brought back at 12 cores for
timing (see Dispatch and merger paths). A ``CORES`` parameter on the unit would
save almost nothing, because the flat netlist already drops the logic of
tied-off ports. The aim of 6,000 LUT sites is not met (9,903 sites, 10,477
packed cells). The core data ports and the completion multiplexer alone are
about 1,750 LUT4 with four buses and 64-bit completions, so the rest of the
gap needs a change of those interfaces, for example a completion descriptor
that the merger reads from a copy the dispatch keeps.

The slices removed the decoder loop from the core clock. The in-context
figures are for the 2-core top level on grade 8 (``flow/flow.py synth --cores
2``, then ``flow/flow.py pnr``), and the out-of-context ones for a wrapper of
four decoders and the unit (``tb/event/event_handshake_top.v``) at 107 MHz.
The final in-context runs are on a later tree with a smaller clustering core.
On the earlier tree, before the decoder's earlier module finish described
below, the unit gave 90.60 MHz (11.04 ns) on seed 1 and 91.68 MHz (10.91 ns)
on seed 2, on the same slice path, and the wrapper 99.41 MHz (S0 pick to
``s1_fit``) and 100.27 MHz (inside decoder 2). No run reported a hold
violation, and neither seed of the wrapper reaches 107 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - Slices only
     - Final
   * - In context, seed 1
     - 86.42 MHz, 11.57 ns: decoder 0 output stage ``read_index`` through
       the dispatch's take to the decoder's ``commit`` and a ``slot1``
       enable
     - 85.14 MHz, 11.74 ns: inside core 1 (``block_cap`` to
       ``cycle_count``)
     - 90.45 MHz, 11.06 ns: slice 2 head through the dispatch's take to
       the slice's ``skid_valid``
   * - In context, seed 2
     - 77.56 MHz, 12.89 ns: the same loop through decoder 2
     - 78.95 MHz, 12.67 ns: slice 2 head through the dispatch's take to the
       slice's ``ready``
     - 89.12 MHz, 11.22 ns: the same path
   * - Wrapper, seed 1
     - 76.58 MHz, 13.06 ns: table link state through the dispatch's take to
       decoder 3's ``commit`` and an output stage enable
     - not run
     - 103.26 MHz, 9.68 ns: S0 pick to ``s1_fit``
   * - Wrapper, seed 2
     - 90.00 MHz, 11.11 ns: decoder 2 ``slot0`` through the dispatch's take
       and back to a ``slot0`` enable
     - not run
     - 98.95 MHz, 10.11 ns: slice 3 head through the dispatch's take to
       the slice's ``skid_valid``

In the final netlist the take of a link also looks only at that link's own
commit (``commit_k``), and ``ready`` ignores the down edge. The loop from a
slice head through the take back into the slice stays inside the unit, but
the placer puts the slices next to the decoders, so it is mostly routing
(8.7 of 11.1 ns on seed 1). The pick-to-fit path is the price of the
smaller comparators. The head decode below takes the loop off the top.

The full-rate run (``tb/perf/run.sh``, 300 events of the model's mix, 12
cores) matches the model word for word with no drop on both netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the slices
     - With the slices
   * - Hits in
     - 160.4 M/s
     - 160.4 M/s
   * - Latency, last hit to last cluster word, median
     - 6.23 us
     - 6.26 us
   * - Latency, largest
     - 15.43 us
     - 15.76 us
   * - Crossing FIFO peak, of 512
     - 320 (link 3)
     - 333 (link 3)

With the commit a cycle late, a module of a few hits ends one cycle later in
its decoder, and a first version that finished a module only on the
registered ``given`` took the crossing peak to 371. The decoder now finishes
a module in the cycle the commit arrives.

Head decode
~~~~~~~~~~~

The item flags and the two-way next state of the slice (see Input slices)
were timed on the same 2-core top level, grade 8, router1, before and after,
on the same tree. The before runs reproduce the final column above.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Seed 1
     - 90.45 MHz, 11.06 ns: slice 2 ``head`` through the dispatch's take to
       ``skid_valid``, 8.68 ns routing
     - 99.36 MHz, 10.06 ns: decoder 0 output-stage reset register through
       core 0's handshake into a counter of the control port
   * - Seed 2
     - 89.12 MHz, 11.22 ns: slice 2 ``head`` to ``skid_valid``, 8.85 ns
       routing
     - 91.63 MHz, 10.91 ns: merger ``sword[0]`` to ``unread``, 8.54 ns
       routing
   * - Worst path ending in a slice
     - 11.06 and 11.22 ns
     - 8.27 ns (seed 1) and 8.60 ns (seed 2), from the table's ``st``
       through the take

::

    before  Info: Max frequency for clock '$glbnet$clk_core': 90.45 MHz (PASS at 80.00 MHz)
    before  Info: Max frequency for clock '$glbnet$clk_core': 89.12 MHz (PASS at 80.00 MHz)
    after   Info: Max frequency for clock '$glbnet$clk_core': 99.36 MHz (PASS at 80.00 MHz)
    after   Info: Max frequency for clock '$glbnet$clk_core': 91.63 MHz (PASS at 80.00 MHz)

After synthesis the top level has 64 more LUT4 and 39 more flip-flops
(22,268 and 19,693). No run reported a hold violation. The per-endpoint
figures come from a longest-path search over the routed SDF, which gives
nextpnr's figure for the worst path. The next paths inside the unit, on both seeds, are the
engine's item select from a slice ``head_valid`` to ``e_item`` and ``rr``
(10.01 ns), the merger path above, and the S0 pick to ``s1_fit`` and
``s1_budget`` and S3's ``s3_mask`` to ``c_alloc`` (9.35 to 9.85 ns). The
worst path of seed 1 and the decoder output stages (10.20 ns on seed 2) lie
outside the unit. 107 MHz is not reached.

Out of context at 107 MHz, the unit after the change gives 100.39 MHz
(9.96 ns) on seed 1 and 95.86 MHz (10.43 ns) on seed 2, both on the S0 pick
to ``s1_budget`` (from ``want_r`` and ``inpipe``), with 11,698 LUT4, 723
CCU2C and 4,115 flip-flops. These runs are on a later tree than the table
under Size and timing and were not repeated before the change.

The full-rate run gives the same figures as before the change (median
latency 6.26 us, largest 15.76 us, crossing peak 333 on link 3), every word
equal to the model and no drop, as expected from a change that keeps every
take in the same cycle.

Dispatch and merger paths
-------------------------

With the 12-core wrapper (ports 12 to 23 tied off) every seed had the S0 pick
at the top, from ``want_r``, ``inpipe`` and ``rr`` through the picked link's
size to 12 fit and 12 budget comparators and into ``s1_fit`` and
``s1_budget``. Behind it came S3's ranks and the merger's free port. The
changes below keep every decision in the cycle it was made in before, except
that the fits see the core state one cycle later.

Fit and budget are again registered per link, one bit per core, from the head
item (``fit_r`` and ``budget_r``). S0 only selects a link's two vectors into
``s1_fit`` and ``s1_budget``. The registered bits read ``nfree`` and ``room``
of the cycle before, so a commit in C3 is not in them. S1 does not need it
there, because the busy flag that the commit set is already in the base
vectors. Blocks that come back in that cycle count one cycle later, which can
only hold a module back. The budget test is ``hits < room``, with ``room`` the
hit room described under Input slices, so it has no lookup on its path.

S3 adds the free blocks below a block in its own nibble to the counts of the
whole nibbles below. Separate counts per block had been shared by synthesis
into one long chain through the ranks.

S0 builds a one-hot ``grant`` from ``want_r``, ``inpipe`` and ``rr`` and
selects the picked link's fields with it by AND-OR. ``pick`` is encoded from
the grant only for ``s1_link`` and ``rr``. The S1 fields are loaded on every
cycle and read only with ``s1_valid``, so ``pick_valid`` enables nothing but
``rr``.

In the merger the unread turn reads ``port_free``, which is ``!port_busy &&
!fifo_take`` written flat. While the port is free, the FIFO take only asks
whether either free register is held, so ``port_free`` needs neither the
take's link choice nor the hold-off. ``holding`` is the hold-off count's
nonzero flag and ``ring_used`` each ring's nonzero count, both registered
beside their counts. ``ring_in`` and ``ring_pop`` only select the next ring
count. A pop writes each link's ``seq``, ``sword``, ``smask`` and ``score``
from that link's own condition, because the write through ``lu_link`` had
tied one link's sequencer to the other's.

.. list-table::
   :header-rows: 1

   * - Run at 107 MHz, static placer
     - Before
     - After
   * - Grade 8, seed 1
     - 104.53 MHz, ``want_r`` to ``s1_fit``
     - 111.94 MHz, inside decoder 1
   * - Grade 8, seed 2
     - 105.62 MHz, ``want_r`` to ``s1_fit``
     - 110.38 MHz, inside decoder 3
   * - Grade 8, seed 3
     - 107.83 MHz, ``inpipe`` to ``s1_fit``
     - 112.59 MHz, inside decoder 1
   * - Grade 7, seed 1
     - 94.16 MHz, ``want_r`` to ``s1_fit``
     - 88.46 MHz, inside decoder 3
   * - Grade 7, seed 2
     - 89.47 MHz, ``want_r`` to ``s1_fit``
     - 91.35 MHz, inside decoder 3

The dispatch is no longer among the worst paths of any of these runs. The
unit's own worst path is 8.65 to 8.74 ns on grade 8 and 10.26 to 10.52 ns on
grade 7, where it is the event table's item select from a slice head. That
select now reads ``pickable``, a flag per link registered from the slice's
``head_valid`` and event bit and the link's ``st``, so the slices, which sit
beside their decoders, no longer reach ``rr``, ``e_link`` or ``e_kind`` in
the cycle of the pick. A head item leaves only when the table takes it, and
the take and every change of ``st`` fall in the apply cycle, so in the select
cycle the flags are those of the settle cycle or later and a set flag is
never stale; a simulation check stops the run if one is (seen to fail on all
25 unit cases with flags that are never cleared). An item that reaches its
head in the select cycle itself is picked a cycle later, and the first
header after a core reset is taken in the seventh cycle instead of the
sixth. The grade-7 worst core path of run 45 was this select (13.23 and
13.03 ns); in the synthesized 12-core netlist of commit ``ae9d253``,
``flow/fanin.py`` finds no slice flop in the fan-in of ``rr``, ``e_link``,
``e_kind`` or the engine phase (all 13 reached one in that of
``1b48bdf``). The full-rate runs of ``ae9d253`` pass at both spacings
(``runs/full-rate.md``). On
grade 7 the wrapper is limited by decoder 3 (10.95 and 11.31 ns), so its
figure follows the decoders' placement. The per-link comparators cost about
690 LUT sites of the dispatch at 12 cores (3,486 LUT4 and 153 CCU2C before,
3,616 and 432 after). The runs, the intermediate netlists and the exhaustive
checks of the hit room, the ranks and the grant are in ``runs/event-ooc.md``.

Verification
------------

``tb/event/run.py`` runs the unit testbench, whose cases are listed on the
events page. A slice that keeps its tagged entries on a down edge fails
``down_with_header_in_slice`` (items out of order at the slice head), and a
commit one cycle later fails ``header_taken_before_down`` (the decoder model
withdraws a taken module and the core port sees gaps). The top-level cases
and the full-rate run in ``tb/perf/`` run the unit with the rest of the
design.
