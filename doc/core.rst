Clustering core
===============

A core clusters one module at a time with a moving window of 8 columns by 21
rows (A Multi-Core FPGA-based Clustering Algorithm for Real-Time Image Processing, "Clustering Module" and "Clustering
Readout"). Each pass places the window on the first hit still unused, loads the
hits that fall in it, reads out the seed cluster and every other cluster that is
complete inside the window, and puts the rest back in a queue for the next
pass. This page fixes the rules exactly, including the cycle count, because the
reference model counts cycles the same way and the cycle cap makes the output
depend on it.

Window and queues
-----------------

A window cell is (c, r) with window column c in 0 to 7 and window row r in 0 to
20. Cell (c, r) holds module column ``origin_col + c`` and module row
``origin_row + r``. The cell index is ``21c + r``, and "first" always means the
lowest cell index (column-major order).

The first hit of a pass sets the origin: ``origin_col = column & ~1`` and
``origin_row = row - 10``, so that hit lands on the middle row of window column
0 or 1. ``origin_row`` can be negative. Window columns 8 and 9 are the guard
double column.

Each cell has a hit bit H, a select bit S, a blocked bit B, a mark bit M and the
hit's ToT. Three edge vectors record hits just outside the window.

.. list-table::
   :header-rows: 1

   * - Vector
     - Bits
     - Set by a spilled hit at
   * - ``right``
     - 23, index ``row - origin_row + 1``
     - column ``origin_col + 8``, rows ``origin_row - 1`` to ``origin_row + 21``
   * - ``above``
     - 8, index c
     - row ``origin_row - 1``, window column c
   * - ``below``
     - 8, index c
     - row ``origin_row + 21``, window column c

The core has three hit sources. The input slot holds the module as the
distributor wrote it. The spill queue and the leftover queue live in the
circular buffer. A queue entry is a hit (row, column, ToT) with its mark bit.

Merged source
~~~~~~~~~~~~~

A pass reads its hits from the merged source. It first takes the entries that
were in the spill queue when the pass started ("old spill") and the leftover
queue, merged by double column. Where both heads have the same double column
the leftover head goes first. When both are used up it takes the input slot in
order. Hits spilled during the pass are appended to the spill queue behind the
old spill entries and are only read in the next pass. Every hit in either queue
lies in a double column no higher than the previous pass's guard double column,
so the load never stops on a queue entry, and every queue entry is read again
in each pass.

Marks
~~~~~

A pass records a mark set: the positions, relative to its origin, of edge
vector bits that a split seed cluster touched. During the next pass's load, an
old-spill entry whose position is in the previous pass's mark set gets its mark
bit set. A mark bit stays with the hit through every later queue and cell.

Pass
----

Each pass runs these phases in order. The cycle cost of each is part of the
specification.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Action
   * - Start
     - 2
     - fetch the heads of the merged source. If the source is empty the module
       ends here.
   * - Load
     - hits consumed + 1
     - one source hit per cycle, then one stop cycle
   * - Seed readout
     - n + 1
     - read the seed cluster, one hit per cycle, then one end cycle
   * - Blocked
     - d + 2
     - propagate B from the edge cells until it stops growing
   * - Other clusters
     - sum of (n + 2), then 1
     - per cluster one pick cycle, n reads and one end cycle, then one cycle
       that finds no cluster left
   * - Leftover
     - k + 1
     - write the k remaining hits to the leftover queue, then one end cycle

Load
~~~~

Each load cycle looks at the head h of the merged source. If the source is
empty, or ``h.column >= origin_col + 10``, this is the stop cycle and h stays
in the source. Otherwise h is consumed:

- if ``h.column <= origin_col + 7``, its row is inside the window and its cell
  has no hit, it is written into the cell with its ToT and mark;
- otherwise it is appended to the spill queue, and the edge vectors are updated
  from its position.

A hit never lies left of the origin. The model asserts this for every consumed
hit and the RTL carries the same assertion. A second hit on an occupied cell
(the same pixel twice) is spilled and becomes a cluster of its own in a later
pass.

At the stop cycle the seed cells (0, 10) and (1, 10) get S where they have H.

Seed readout
~~~~~~~~~~~~

In each readout cycle the first cell with S and H is read: its position, ToT
and mark go to the cluster accumulator, and its H and S are cleared. In the
same cycle every cell with H that neighbors a cell with S, sideways or
diagonally, gets S. The cluster ends at the first cycle in which no cell has S
and H. That end cycle reads nothing. A cluster of n hits therefore takes n + 1
cycles whatever its shape.

The seed cluster is split if any cell it read has an edge neighbor:

- a cell in column 7 at row r, with any of ``right[r]``, ``right[r+1]``,
  ``right[r+2]`` set;
- a cell in row 0 at column c, with any of ``above[c-1]``, ``above[c]``,
  ``above[c+1]`` set (indices outside 0 to 7 ignored);
- a cell in row 20 at column c, with any of ``below[c-1]``, ``below[c]``,
  ``below[c+1]`` set.

Those edge bits go into the pass's mark set. A cluster that read a hit with its
mark bit set is also split.

Blocked
~~~~~~~

An edge cell is a cell with H that has an edge neighbor by the rules above. In
the first cycle of the phase B is loaded with the edge cells. In each later
cycle every cell with H that neighbors a cell with B gets B. The phase ends at
the first cycle in which no cell gained B. With d the largest neighbor-step
distance from an edge cell to a cell that gains B (0 where there are no edge
cells or none gains B), the phase takes d + 2 cycles.

Other clusters
~~~~~~~~~~~~~~

In a pick cycle the first cell with H and not B gets S. If there is none, the
phase ends in that cycle. Otherwise the cluster is read exactly like the seed
cluster (n reads and an end cycle), and the next pick cycle follows. These
clusters have no edge neighbors, so they are split only through a mark bit.

Leftover
~~~~~~~~

The cells still holding H all have B. They are written to the leftover queue
in cell order, one per cycle, with their module position, ToT and mark, and
cleared. One end cycle follows.

Cycle cap
---------

The module's cycle count T starts at 0 in the first Start cycle of its first
pass and counts every cycle of the module. The core compares T with the cap,
``CAP = 512``, at these check points: before each Start, after the load stop
cycle, after each cluster's end cycle, after the Blocked phase, and after the
Leftover phase. When ``T >= CAP`` at a check point, the module goes to Flush.

Flush emits every hit not yet read as a single-hit cluster with the cap bit set
and the split bit equal to the hit's mark. The order is: cells with H in cell
order, then the old spill entries not yet read and the leftover queue merged as
in a load, then the spill entries appended in this pass, then the input slot.
At the check point before a Start every spill entry counts as old, so there the
order is simply the merged source of the pass that would have started. At the
other check points the load has already used up the old spill and leftover
entries.
Flush takes one cycle per hit and one end cycle, and the module then ends.

The cap is set by the link-loss closure at the output pins, where a capped
256-hit module must end in time for its event's error trailer
(``doc/budgets.rst``, *Link-loss closure*). A module runs at most
``CAP + 515`` cycles, 1,027 with the cap of 512. On the model's mix 0.86 % of
the modules reach it.

Module end
----------

A module that ends without a flush costs the cycles of its passes plus the
final Start (2 cycles) that finds the source empty. The input slot is freed at
the end of the module. A module with no hits costs 2 cycles and has no
clusters. The core sets ``done_valid`` once the centroid unit has written the
module's last cluster word.

Centroid
--------

The accumulator keeps, per cluster, the hit count n, the weight sum
``W = sum(ToT + 1)``, and the weighted sums ``SR = sum((ToT + 1) * r)`` and
``SC = sum((ToT + 1) * c)`` over window rows and columns. A flushed hit is a
cluster with its own position as origin, so its sums are zero. The centroid is
the rounded mean in sixteenths of a pixel:

- ``row16 = 16 * origin_row + floor((32 * SR + W) / (2 * W))``
- ``col16 = 16 * origin_col + floor((32 * SC + W) / (2 * W))``

The weight of a hit is at least 1, so W is never zero. The worst cases are
n = 168, W = 2,688, SR = 53,760 and SC = 18,816, so the quotients are at most
320 and 112. The cluster word carries ``row16`` in 13 bits, ``col16`` in 12
bits and ``min(n, 15)`` in 4 bits. The order of cluster words is the order in
which clusters end, flushed hits included.
