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
   * - ``event_unit.v``
     - ``event_unit``
     - the three parts wired together, ``dec_ready`` and ``count_pulse``

The table registers live in ``event_table``. The engine alone changes
``member``, ``done`` and ``error``. The commits of dispatch and the pops,
passes and drop marks of the merger come in as one-cycle strobes and update
``pending``, ``overflow``, ``cap``, ``dropped`` and ``sent`` in the same
always block.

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

Verification
------------

``tb/event/run.py`` runs the unit testbench, whose cases are listed on the
events page. The top-level cases and the full-rate run in ``tb/perf/`` run
the unit with the rest of the design.
