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
       two output sequencers, the copy rings, the free port and the output
       reset drain and hold-off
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
port in the cycle the copy command is written. A ring that matched the OR of
all list entries instead would drop every such return as stale, hold the
ring head for ever and stop the output after 16 copies per link, which is
what a 12-core pool showed in the top-level ``mix_short`` case with 315 of
4,164 words out.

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
   * - 12,190
     - 3,772
     - 1,083
     - 2
     - 16

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
   * - Fmax (MHz)
     - 108.03
     - 104.65
     - 99.68
     - 103.71
   * - Critical path
     - S0 wish to the S1 registers
     - S3 free blocks to the allocation
     - output hold-off through the command write to the stack-head mirror
     - S3 free blocks to the allocation

The aim is 107 MHz, a third above the 80 MHz core clock, and only seed 1
meets it. The same paths limited the unit before the free-entry change, at
99.9 to 104.7 MHz over the four seeds, so the spread is placement rather
than the change. A wider copy ring holding both block masks was
tried first and put the ring match on the critical path in three seeds of
four (97.1 to 105.5 MHz), which is why the unread blocks are freed at the
copy command instead.

Verification
------------

``tb/event/run.py`` runs the unit testbench, whose cases are listed on the
events page. The top-level cases and the full-rate run in ``tb/perf/`` run
the unit with the rest of the design.
