Floorplan
=========

The LFE5U-85F has a grid of 126 by 95 logic tiles, with four rows of
MULT18X18D and DP16KD blocks across it. The 12 clustering cores each get a
rectangle of their own in three bands of rows, four cores a band. Columns 54
to 72 stay free of cores in every band, and so do the rows below y 70. The
pins decide the rest: input links 0 and 1 and output link 0 enter on the left
edge, input links 2 and 3 and output link 1 on the right edge, and the RGMII
pins of the control port sit on the top edge at x 49 to 60
(``doc/pins.rst``).

``flow/floorplan.py`` is a nextpnr pre-place script and runs with
``make full FLOORPLAN=1``. It fixes only a few cells of each core. nextpnr's
static placer places everything else, and the fixed cells pull each core's
logic into its rectangle.

Core rectangles
---------------

.. list-table::
   :header-rows: 1

   * - Band
     - Rows
     - Multiplier row
     - Block RAM row
     - Grid chain row
     - Cores and columns
   * - 0
     - 2 to 22
     - 10
     - 22
     - 16
     - 0 in 2-28, 1 in 29-53, 2 in 73-97, 3 in 98-124
   * - 1
     - 23 to 46
     - 34
     - 46
     - 40
     - 4 in 2-28, 5 in 29-53, 6 in 73-97, 7 in 98-124
   * - 2
     - 47 to 70
     - 58
     - 70
     - 64
     - 8 in 2-28, 9 in 29-53, 10 in 73-97, 11 in 98-124

The columns are those of the logic tiles (the x of nextpnr's bel names).

What is fixed
-------------

For each core the script fixes:

- its 8 MULT18X18D and 4 DP16KD, on a contiguous run of bels at the middle
  of the rectangle's multiplier and block RAM rows;
- the grid's main carry chain, 174 logic cells with the carry-out cell and
  the feed cells that nextpnr adds, on the chain row and centred in the
  rectangle, with the flip-flop that takes the chain's carry-out beside it.

The chain row lies half way between the multiplier row and the block RAM row,
so the grid sits between the two blocks that the engine and the centroid unit
use. The placer does not check a fixed bel, so the script binds every fixed
grid cell itself and stops if any tile is illegal (every flip-flop of a logic
tile shares one clock and one LSR net, for example).

The grid's four copies of its pick, prepare, Blocked and first-leftover
flip-flops are left to the placer, although one of them was once placed
across the die (run 30). Fixed in free slots of the chain's carry tiles, they
placed, but the router found no way into one copy's data input, the same arc
in all five jobs. Fixed alone in ordinary tiles above the chain, they made
nextpnr's refinement stop on an internal assertion (run 31).

Nothing else is constrained. The event unit, the decoders, the receivers, the
output path and the control port are placed where the static placer puts them.
In run 32 (grade 8, seed 1) they landed as below, in logic cells and tiles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Mean position (x, y)
     - Standard deviation (x, y)
   * - control port
     - 12,938
     - 57, 50
     - 12, 31
   * - event dispatch
     - 4,614
     - 86, 35
     - 18, 13
   * - event table
     - 4,703
     - 94, 88
     - 17, 6
   * - event merger
     - 4,175
     - 57, 75
     - 17, 27
   * - output path
     - 4,498
     - 39, 78
     - 17, 13

The control port sits in the channel but spreads over the whole height of
the die, and the event table below the cores at the right. Each decoder and
input slice stays near its own link's side.

Why so little is fixed
----------------------

Without a floorplan the static placer spreads each core over much of the die
and packs the grids' tiles full, and router1 loses hours on the grids' LUT
inputs (``runs/full-size-grade8.md``, run 28). Region constraints would be the
usual cure, but nextpnr's static placer does not see regions in its global
placement and leaves them to its legaliser, which then searches for a long
time. A region for every core's cells ran for over an hour. In the placement
trials of run 31, a region for the control port alone and one for each
core's logic with three tiles of margin were still legalising after 29
minutes, and small regions for only the phase flop copies after 14 minutes,
while the whole placement without regions takes about 11 minutes. Fixed bels
cost the placer nothing, so the floorplan uses only those.
