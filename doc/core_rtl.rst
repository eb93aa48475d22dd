Clustering core implementation
==============================

The core RTL implements ``doc/core.rst`` for one core, with the ports of
``doc/formats.rst``. The distributor writes whole modules into two input slots.
The engine takes the modules in order and runs the passes with the exact cycle
costs of the rules. Every cell that is read goes down a readout pipeline, and
the pipeline hands one record per cluster to the centroid unit, which writes
the cluster word into the output RAM at the module's blocks. A module's done
record is raised once its last word is in the RAM.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/core/core_fetch.v``
     - three-entry head buffer in front of a block RAM read port
   * - ``rtl/core/core_grid.v``
     - the 8 x 21 cells, the selection chain, the OR tests on carry chains
       and the encode of the cell read
   * - ``rtl/core/core_centroid.v``
     - the divider, eight stages, seven multipliers
   * - ``rtl/core/core_engine.v``
     - phase sequencer, load pipeline, circular buffer, ToT store, readout
       pipeline with one multiplier, and cluster sums
   * - ``rtl/core/core_unit.v``
     - input slots, done queue, output RAM writer, the ports
   * - ``rtl/core/check/centroid_check.c``
     - exhaustive check of the divider arithmetic
   * - ``tb/core_lockstep_tb.v``, ``tb/core_lockstep.sh``
     - the core against the core of a git revision, every port in every cycle
       (``rd_data`` differs against a revision from before the read register)
   * - ``tb/core_grid_netlist_tb.v``, ``tb/core_grid_netlist.sh``
     - the grid against its own synthesized netlist

The files are listed in dependency order. ``CAP`` is a parameter of
``core_engine`` (512) so that a testbench can run the cap with another
value.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - ``in_valid``, ``in_desc``, ``in_data``
     - two descriptor words, then the hits, on consecutive cycles
   * - ``in_slot_free``
     - at least one slot is not taken. A slot is taken from its first
       descriptor word, and is free again two cycles after its module's
       last cycle.
   * - ``in_idle``
     - both slots free and fewer than two done records outstanding
   * - ``done_valid``, ``done_desc``, ``done_cycles``
     - raised 16 cycles after the module's last cycle, held until
       ``done_ready``
   * - ``rd_addr``, ``rd_data``
     - output RAM read port in the out domain, data two ``clk_out`` cycles
       after the address

``in_slot_free``, ``in_idle`` and ``done_valid`` are forced low while
``rst_core`` is asserted. ``rst_core`` is synchronous, so the first cycle after
it is released is an ordinary cycle and a module may be written in it.

Input slots
-----------

Both slots sit in one block RAM of 512 x 21 bits, slot s at addresses
``{s, index}``, each word being ``{ToT, column, row}``. A write pointer takes
the free slot at the first descriptor word. The slot is ready once its first
hit is written (or after descriptor word 1 for an empty module), so a module
can start while the rest of its hits are still arriving. Slots are started in
the order they were written, so a start pointer and a free pointer that each
flip once per module are enough.

The early start is safe because the read can never pass the write. The hits
come on consecutive cycles, and the engine fetches from the slot at most one
hit a cycle (``input_fetch_pointer`` moves by one per fetch). If hit 0 is
written in cycle w, the slot reads ready in w + 1, the engine can take the
module in that cycle at the earliest, and it fetches hit k no earlier than
w + 2 + k, two cycles after hit k was written in w + k. T does not change,
because nothing in the engine looks at the write and every fetch finds its
hit. A gap in the hits would break this, so the core stops the simulation on
one.

A module starts only when its slot is ready and the done queue has a free
entry. The done queue has two entries, one per module between its start and its
done handshake. Each entry holds descriptor word 1 (the block list), T, the cap
and split flags and the word count. So a third module waits to start until the
oldest done has been taken. That wait comes before the module's first Start
cycle and is not part of T. Because of it the writer never has to stall, and a
second done is only presented after the first handshake.

The slot and done-queue flops are placed near the dispatch bus, far from the
engine, so every signal between the two passes through a flop. The engine's
start test reads ``module_ready``, ``module_hits`` and ``module_slot``, loaded
from the next values of the slot-ready, start-pointer, queue-count and
hit-count flops. They hold the table's values for the start pointer in every
cycle (``module_hits`` in every cycle with ``module_ready`` set, because a
slot's hit count is written at least a cycle before its ready bit). The
``module_start`` flag for the unit is formed from a second ready flop, so the
start test that steers the engine's resets has no load in the unit. The
engine hands the module's end, T and cap flag to the unit from flops, a cycle
after the last cycle, and the slot is freed in that cycle. The simulation
stops if a copy ever differs from its original. Without these flops the start
test was placed beside the slot flops, and the path ran out of the engine and
back within one cycle.

Bits 31 to 12 of descriptor word 0 are only needed for ``done_desc``. They go
into a ring of four records in distributed RAM, written at the first
descriptor word and read at the head of the done queue. Modules are written,
started and done in the same order, so each pointer only counts up. Four are
enough because at most two modules sit in the slots and two more hold a done
record. The hit count of each slot and the other two-entry tables are plain
flops, which cost one LUT per bit to read where a distributed RAM costs one
and a half.

Window grid
-----------

Each cell has three state flops, H, S and B, bit ``21c + r`` of a 168-bit
vector. ToT and mark are not kept in the cells but in the ToT store (below).
One carry chain of 84 CCU2C cells finds the lowest cell of a per-cell input.
That input is S and H while clusters are read, the free cells (H and not B) in
a pick cycle, and every hit in the first leftover cycle. We instantiate the
carry cells, so the input is formed in the LUT of each carry cell and the chain
is fed straight from flops. The chain gives ``input - 1``, and a cell of the
input is the lowest exactly where its bit is 0. One LUT per cell then gives the
next S, and two more give the cell read and the next H.

The load write comes in as a one-hot column, a one-hot pair of rows, the row
parity and a write enable, all flops. One LUT per pair of cells in a column
ANDs column, pair and enable, so the next H of a cell (hold, clear on a read,
or set by a write to its row of the pair) stays one LUT after the read term.
Both LUTs of the next H are placed, because the mapper otherwise splits the
write select into a LUT of its own in many cells. The occupancy test then takes
one pair per carry-cell half, with the pair enable and the parity as its other
inputs.

The read term of a cell is H, and S or the first-leftover flag, at the lowest
chain input. It also sets a read mark flop, which holds the one-hot position of
the cell read for the next cycle. The row encode and the edge touch test take
one input per cell from these marks. A cell that is read keeps S for one cycle
with H cleared, and spreading from it adds nothing, because its neighbors took
S in the cycle it was read. A cluster ends in the first cycle in which no cell
has both S and H.

The column of the cell read needs no encode tree. The borrow into the first
cell of column c is set exactly when no chain input below it is set, and it is
the chain output there XOR the chain input. Those seven borrows are
registered, and in the next cycle they are a thermometer code of the column of
the cell read. For example, a read in column 3 leaves the borrows of columns 1
to 3 set and those of 4 to 7 clear. The column is forced to 0 when nothing was
read, which the readout pipeline relies on (below).

The Blocked phase grows S, not B. In its first cycle S takes the edge cells,
and in each later cycle the neighbor network that spreads S during readout
spreads it over H. The chain ignores S during the phase, so nothing is read,
and B copies S in every cycle. The gain test (S grew somewhere) is made in the
same cycle and registered in the pick flops, so the cycle after the first one
without gain is the pick. The same test clears S through the synchronous reset
of the S flops and drops the B copy flops, so in the pick B holds the final
set and S is empty. S is then empty in every pick, and the read term needs no
Blocked flag.

The edge cells need no term of their own. A top or bottom cell has no
neighbor above or below, so its column spread has a spare input, which takes a
flop holding the edge bit of its column. Through the spread of its row
neighbors, a top cell then sees the edge bits of its own and the two adjacent
columns, which is exactly its edge test. A cell of the right column has no
right neighbor, so its grow LUT takes a flop holding the OR of the three edge
bits next to it. These flops are loaded at the end of the seed readout and are
clear in every other cycle. S is empty in the first Blocked cycle, so the spread
then gives S to exactly the edge cells with a hit, as the rule wants. The flops
are loaded from the seed phase and the S-and-H chain rather than from the
Blocked-mode decode, which is a longer path.

A pick feeds the free cells into the chain and sets S on the lowest. Whether
one was found is the chain's carry out, registered. One more carry cell with
its LUT at constant one puts the inverted carry out on its sum output. The
first-leftover flops take it through one LUT that ANDs it with their pick
copy, and their synchronous reset is the core reset, as for the other phase
flops. An ECP5 logic tile has one reset net for all its flops, so a flop with
a reset of its own takes a whole tile. With the pick copy on the reset, the
placer of the full image found such tiles only far from the grid, and the
first-leftover copies started the worst core-clock path (`runs/full-size-grade8.md`,
run 32). The cycle after a
pick reads the cluster that was found, or else it is the first leftover cycle.
There every hit goes into the chain, the lowest is read and all the others take
S, so the rest of the leftover phase reads from S like a cluster. The flush
preparation also gives S to every hit, and so does the Blocked exit when the
cap is due. At the load stop cycle the seed cells take S where they have H (or
a write in that same cycle) unless the cap is due.

Two wide OR tests run on carry chains of 42 CCU2C, four cells to a carry cell:
any cell with S and H, and the Blocked gain. The occupancy test is the chain of
44 CCU2C described above. The gain chain is split into two halves because it
ends in the pick flops, and the two neighbor steps in front of it are placed as
one LUT each. The pick, first-leftover, flush-preparation and Blocked-mode
flops drive every cell, so each has one copy per pair of columns. The copies
are placed as flop primitives, because synthesis would merge them back into
one.

The carry cells, the placed LUTs and the flop copies sit under ``ifdef
SYNTHESIS``. Simulation uses the same logic written as ``input - 1``,
reduction ORs and single flops.

Phases
------

The engine's phase register follows ``doc/core.rst`` one state per phase, and
each phase costs exactly its rule. T counts every cycle of the module, so
``done_cycles`` is the real number of clustering cycles. The counter holds T
including the current cycle, 1 in the first Start cycle, so the module's last
cycle hands it over without an adder. It is ``$clog2(CAP + 516)`` bits wide
(11 for the cap of 512), because after the last check below the cap a module
runs at most a Start, a load of 256 hits and a flush of 256 hits, so T stays
below ``CAP + 516``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - How the RTL meets it
   * - Start
     - 2
     - the head buffers are already filled, and the source is empty when the
       three counts are zero
   * - Load
     - hits + 1
     - the merge takes one head per cycle (stage A), and the stop cycle takes
       none and sets the seeds
   * - Seed readout
     - n + 1
     - one read per cycle from the chain, then the first cycle with no cell
       that has S and H
   * - Blocked
     - d + 2
     - load S with the edge cells, then grow S until a cycle gains nothing
   * - Other clusters
     - sum of (n + 2), then 1
     - pick, reads and end cycle per cluster. The cycle after the pick that
       finds no free cell is the first leftover cycle.
   * - Leftover
     - k + 1
     - the first hit comes from the chain over every hit, the rest from S,
       in cell order into the leftover queue, then the end cycle (found by
       the count of held cells when k is 0)
   * - Flush
     - hits + 1
     - a preparation cycle loads H into S, then one hit per cycle

Two phases take their first cycle from the cycle before them, and in both
cases the count stays as the rule gives it. The Blocked phase ends in the first
cycle that gains nothing. The gain test is registered in the grid's pick flops,
and the BLOCK state does the pick (or the flush preparation) in the following
cycle. The phase register only learns in that cycle that the phase is over, so
the grid's own phase flops are decoded from the state and the next state
directly rather than from the phase register. The flush has no
idle end cycle. Instead its first cycle prepares S, and the last hit leaves in
its last cycle, so it still takes one cycle per hit plus one.

The check points compare "T after this cycle" with the cap, which is
``counter >= CAP``. That result is kept in a flop, ``cap_due``, which is set in
the cycle in which the counter steps from ``CAP - 1`` to ``CAP`` and cleared
when a module begins. The check points and the grid's phase flops then read a
flop rather than a compare, and the equality test sits beside the counter's
carry chain. The check before a Start always coincides with the check
after the Leftover phase (no cycle passes between them), and before the first
Start T is 0. So the RTL has one check there, and a flush from it uses the
Leftover order, as the model does.

Load pipeline
-------------

A hit takes three stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - merge the three heads (leftover before spill when the double columns
       tie, the input slot when both queues are done), test the guard column,
       pop, decode the cell as one-hot column, one-hot pair of rows and row
       parity, and register the window test as the write enable
   * - B
     - set H and test whether the cell already held a hit
   * - C
     - write ToT and mark to the ToT store, or append to the spill queue and
       set the edge vectors, with the mark of an old spill entry looked up in
       the previous pass's mark set


H is written in stage B, so the last hit's H is in place at the end of the
stop cycle and the seed readout sees the whole window in its first cycle. Two
hits on the same pixel in a row are safe, because the second one tests H in
stage B after the first one set it. The window position of each of the three
heads is worked out before the merge picks one, which keeps stage A short.
Every consumed hit lies in window columns 0 to 9, so the column difference is
taken on the low four bits only, and the row difference, -317 to 337, on ten.
The window test goes into its own enable flop rather than gating the 19
decode flops. The first hit of a pass lands at ``(column & 1, 10)`` by
definition, so stage A uses that instead of the origin, which is only
registered at the end of the first load cycle.

Queues
------

The spill and leftover queues live in one 512 x 22 block RAM (the circular
buffer), spill at 0 to 255 and leftover at 256 to 511, each a ring with its
own pointers. A ring of 256 is enough because every pass puts its first hit in
a cell, so the spill queue holds at most 255 hits and the leftover queue at
most 168. An entry is ``{mark, ToT, column, row}``. Spill entries are written
in load stage C and leftover entries in readout stage R3, never in the same
cycle.

Each source has a three-entry head buffer. A fetch puts the address on the read
port in cycle x, the data is in the buffer at the end of x + 1 and it can be
popped in x + 2. The two queues have one read port between them. During a load
the port first refills the queue that the merge popped in the previous cycle,
so each pop costs exactly one fetch. Otherwise it tops up the leftover buffer
and then the spill buffer, to three entries each. A fetch of the entry that is
being written in the same cycle takes the write data. That case matters for a
pass that leaves a single hit. For example, the leftover read in cycle t is
written in t + 2, the Leftover end cycle is t + 1, Start takes t + 2 and t + 3,
and the first load cycle t + 4 needs the entry as the head of its buffer, which
is just in time. The input slot has its own head buffer and fetches ahead
within the module.

The flush emits queue entries from the head buffers two cycles after it counts
them, in the readout stage R3 where cell reads reach the same point. The
counts (spill, old spill, leftover, input, items left, cells held) are updated
from registered read flags one cycle after a read, and are only looked at in
cycles where the last read is at least a cycle old. The merge and the flush
read flags that say whether a count is not zero. Each flag is worked out from
the count and its step of at most one, not from the adder, so it equals
``count != 0`` in every cycle. The flush takes no counts of its own. No load
write is in flight once it starts and no cluster read is counted, so the
items left count down by one per flush cycle, and the cells still to read are
the held count less the read of the last cycle.

Readout pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - R1
     - the chain reads a cell, or the phase logic adds a cluster end, a flush
       queue entry or a module end marker (at most one of these per cycle)
   * - R2
     - column from the borrows and row from the read marks, module position
       (origin plus window position), ToT store address, touched edge bits
   * - R3
     - ToT and mark from the ToT store, leftover write, flush queue pop
   * - R4
     - weight ToT + 1
   * - R5, R6
     - weighted row and column on one multiplier, then the sums
       ``n``, ``W``, ``SR``, ``SC`` and the split flag

The ToT store is a 256 x 5 block RAM addressed by ``{column, row}``, written in
load stage C and read in R2. One multiplier forms both products at once as
``w * {c, 0000, r}``, with ``w c`` in bits 15 to 9 and ``w r`` below, since
``w r`` stays under 2^9. A cluster end in R6 sends the sums and the window
origin to the centroid unit and clears them. A flushed hit sends its position
as a single-hit record.

The module position formed in R2 is origin plus window position. With no cell
read the window position is 0, so for a cluster end it is the origin of its own
pass.
The pipeline carries that one field for every record, and R6 passes it on
without a choice between origins.

Each read sets the edge bits it touches in a vector of the pass, by flop
enables, and the mark set is a copy of that vector taken in the cycle after
the seed readout ends. The next read reaches R2 at the earliest two cycles
later (a flush read), so the copy holds exactly the bits touched by the seed
cluster. The copy goes to the previous pass's mark set at the next Start. The
edge vectors are set the same way by the spills of load stage C, so none of
these 156 flops needs a LUT in front of it.

Centroid unit
-------------

The unit computes ``q = floor((32 S + W) / 2W)`` for the row and the column
sum, then ``16 origin + q``. W is at most 2,688, ``32 SR + W`` at most
1,723,008 and q at most 320.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - ``2^s`` one-hot for the s leading zeros of W, the low 14 bits of
       ``X - D = 32 S - W``, divisor ``D = 2W``
   * - 2
     - ``Wn = W 2^s`` in 2,048 to 4,095 and ``S 2^s`` below 2^17, on three
       multipliers (5, 6 and 7)
   * - 3
     - seed ``r0`` from a 32-entry table on ``Wn[10:6]``, ``e = Wn r0``
       (multiplier 1), estimate operand ``E = 2 S 2^s + (Wn >> 4)``
   * - 4
     - Newton step ``r1 = (r0 ((2^21 - e) >> 3)) >> 9``, near ``2^28 / Wn``
       (multiplier 2)
   * - 5
     - estimates ``q0 = (E r1) >> 25`` for row and column
       (multipliers 3 and 4)
   * - 6
     - ``q0 D`` on the same two multipliers
   * - 7
     - the sign of ``X - D - q0 D`` on the low 14 bits
   * - 8
     - ``16 origin + q0``, plus one as carry in where that sign is clear,
       cluster word

The normalization by s is a multiply by the one-hot ``2^s``, because three
barrel shifters cost about 200 LUTs and a multiplier costs none. E is the top
18 bits of ``X 2^s``, that is ``(X 2^s) >> 4``, and since ``32 S 2^s`` is a
multiple of 16 it equals ``2 S 2^s + (Wn >> 4)``. The table holds
``2^20 / (2048 + 64 i + 32)`` rounded, so ``r0`` is within 2^-6 of
``2^20 / Wn``. The Newton step squares that error, and it never overshoots, so
``r1`` is within about 2^-12 below the exact reciprocal. The estimate is then
never high and, with q at most 320, at most one low, and the back multiply
finds and fixes that one. The rest ``X - q0 D`` is then in 0 to 2D - 1, so
``X - D - q0 D`` lies in -D to D - 1, inside 14 bits with D at most 5,376.
Its sign alone says whether q0 is one low, so only the low 14 bits of
``X - D`` travel down the pipeline, and the correction is the carry in of the
final add.
``rtl/core/check/centroid_check.c`` mirrors every stage at its RTL width and
reads the table from the RTL source.
It runs all 97,583,808 quotients of W from 1 to 2,688, SR from 0 to 20 W and
SC from 0 to 7 W. It also checks that no bit that the RTL drops is ever set,
that the estimate is never high and never two low, and that the rest stays
below 2^14.

.. code-block:: sh

   gcc -O2 -o centroid_check rtl/core/check/centroid_check.c
   ./centroid_check rtl/core/core_centroid.v

Multipliers 3 and 4 are used twice per cluster, so a cluster can enter only
every second cycle. Clusters in fact end at least three cycles apart. Two
other clusters are at least a pick, a read and an end cycle apart. A seed
cluster is followed by at least two Blocked cycles, a pick and a read, and the
last cluster of a pass by a Leftover cycle, two Start cycles, two load cycles
and a seed read. Single-hit records (the flush, one per cycle) and end
markers use no multiplier and may enter in any cycle. So the unit needs no
FIFO in front, never stalls, and its output is at most one word per cycle. A
simulation check stops on two cluster records in consecutive cycles.

Output and done
---------------

The writer puts word j of the oldest open done entry at
``{block[j >> 5], j[4:0]}``, with the block list from descriptor word 1. The
module end marker follows the last record through both pipelines, so when it
reaches the writer every word is written. The writer then fills in the word
count and the split flag. T and the cap flag were stored in the entry in the
module's last cycle. ``done_desc`` is
``{descriptor 1, descriptor 0 [31:12], cap, split, 0, words}``. The output RAM
is a 512 x 32 block RAM with the write port on ``clk_core`` and the read port
on ``clk_out``. Its read data passes one more 32-bit register on ``clk_out``
before ``rd_data``, so that the route to the output sequencer across the die
starts at a flop rather than at the block RAM's output (``doc/output.rst``,
*Read pipeline*).

Reset
-----

``rst_core`` clears the slots, the done queue, the phase register, every
count, pointer and pipeline valid bit, and H, S, B and the read marks. RAM
contents are not cleared and need not be. A module whose words were partly
written is lost with its done entry.

Simulation checks
-----------------

Under ``ifndef SYNTHESIS`` the RTL stops the simulation with ``$fatal`` when:

- a consumed hit lies left of the window origin or more than nine columns
  right of it;
- a cell is written twice in one load;
- a load would stop on a queue entry;
- a spill write and a leftover write fall in one cycle;
- the flush's cell count and the selection disagree, or a cluster read is
  counted in a flush preparation or flush cycle;
- a cluster outside the seed readout touches an edge bit;
- a head buffer is popped empty or filled full;
- two cluster records reach the centroid unit in consecutive cycles;
- a module of more than 256 hits is written, a module is written with no free
  slot, a word arrives outside a module, a descriptor word arrives among the
  hits, or the hits have a gap;
- a module starts with a full done queue, or words arrive for a done entry
  that is still queued.

Rules added here
----------------

Four rules of the ports are not stated elsewhere, and the distributor must
keep them:

- ``in_idle`` is also low while two done records are outstanding, because the
  core could not start a module at once;
- a module that is written while two done records are outstanding waits to
  start until the older one is taken, and the wait is not counted in T;
- the slot is free two cycles after the module's last cycle, and the done
  record follows 16 cycles after that last cycle;
- the hits of a module come without a gap, because the module may start
  from its first hit.

Resources and timing
--------------------

Out of context on grade 8 at 107 MHz, ``core_unit`` takes 2,378 LUT4, 430
CCU2C, 2,680 flops, 5 TRELLIS_DPR16X4, 4 DP16KD and 8 MULT18X18D. That is
3,450 LUT sites after packing. The grid alone takes 1,277 LUT4, 213 CCU2C and
737 flops in a synthesis without flattening, about 10.1 LUT sites a cell. With
the static placer the core reaches 108.2, 110.5, 109.3 and 109.4 MHz on placer
seeds 1 to 4, and 90.5 and 92.2 MHz on seeds 1 and 2 of grade 7. The runs are
in ``runs/core-ooc.md``, *Grid area*. They were taken before the output
RAM's read register, which adds 32 flops on ``clk_out``, and have not been
repeated since.
