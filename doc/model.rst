Reference model
===============

The reference model is a Python package, ``model/schedclust``, that does what
the hit decoder and the clustering core do, bit for bit and with the cycle
count of every module, and predicts the output of the whole design for clean
streams. It also generates the event mix and the adversarial modules, writes the
case folders that the testbenches read, and reports cycles per hit, split
clusters and the latency tail. It needs only the Python 3.11 standard library.

.. list-table::
   :header-rows: 1

   * - Command (from the repository root)
     - Result
   * - ``PYTHONPATH=model python3 -m schedclust cases``
     - regenerates every generated folder under ``tests/cases`` from seed 1
   * - ``PYTHONPATH=model python3 -m schedclust report``
     - the figures of ``runs/model-mix.md``, with ``--cap N`` for another
       cycle cap than the core's
   * - ``PYTHONPATH=model python3 -m schedclust core FILE``
     - prints the ``expect.hex`` records of a core ``in.hex``
   * - ``python3 -m unittest discover -s tests/model -t .``
     - the model's own tests, in about 12 seconds

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``words``
     - packing and unpacking of every word of the formats page, lane order
   * - ``frontend``
     - chip geometry, front-end order, scrambling, link framing
   * - ``decoder``
     - the hit decoder
   * - ``core``
     - the clustering core, pass by pass with closed-form cycle costs
   * - ``coresim``
     - the clustering core, cycle by cycle on the H, S and B bits
   * - ``centroid``
     - the accumulator and the rounded centroid
   * - ``grouping``
     - whole-module components and the split report
   * - ``generator``, ``adversarial``
     - the event mix and the adversarial modules
   * - ``system``
     - expected output of the design, full-rate timing model
   * - ``events``
     - the event engine of ``doc/events.rst`` on decoded links at the bench's
       delivery times, for the event-rule cases
   * - ``cases``, ``report``, ``cli``
     - case folders, report figures, command line

Clustering core
---------------

The core exists twice. ``core.run`` takes each pass as a whole. It loads the
window, finds the seed cluster and the other clusters as connected components,
finds the blocked cells and their distance d by a breadth-first search from the
edge cells, and adds the phase costs of the core page. ``coresim.run`` keeps
the 168 cells as bit vectors and steps one cycle at a time through the phases,
reading the lowest cell index that has S and H and growing S and B by one
neighbor step per cycle. Both check the cap at the same check points, and the
tests require them to give the same cluster words, the same hits in each
cluster, the same order and the same T on about 1,500 random modules of five
kinds, at caps from 512 down to 0, and on every adversarial module.

A single isolated hit costs 12 cycles: Start 2, load 2, seed readout 2, Blocked
2, the pick cycle that finds nothing 1, Leftover 1, and the final Start 2. A
line of ten hits on row 100 from column 0 to 9 costs 40 cycles and leaves as
two split clusters with ``col16`` of 56 and 136.

The core page leaves a few points open, and the model settles them as follows.
The RTL must do the same.

- T at a check point is the number of cycles the module has already spent. The
  first Start cycle is cycle 0, so the check before the first Start sees 0. The
  T that a case file gives for a module is its whole cycle count, including the
  final Start or the end cycle of the flush.
- The check before a Start always sees the same T as the check after the
  Leftover phase just before it, so with a non-zero cap it never fires. No case
  can reach the cap there.
- A flush does not apply the previous pass's mark set. Marks are set only by a
  load, so a flushed hit's split bit is its mark bit as it stands. When the cap
  is reached after a Leftover phase, the far part of that pass's split seed
  cluster is flushed with the cap bit only.
- The cap bit of ``done_desc`` and of the output module header is set whenever
  the module goes to Flush, even when no hit is left to flush.
- Both models stop with an error if a consumed hit lies left of the origin or
  if a load would stop on a queue entry. An input slot that is not in
  ascending double-column order is therefore rejected rather than clustered.

Hit decoder
-----------

``decoder.Decoder`` takes deframed link words one at a time and gives the
decoded items and the seven counters. It follows the decoder page, with these
choices where the page is open.

- The previous hit of the order check is the last hit of the same half of the
  module that passed the order check, including one that the cap then dropped.
  A hit dropped as out of order never moves it.
- A restored event header carries the number of the last opened event plus one,
  modulo 2^24, and a restored header counts as opened.
- A sync word given to the model is an error, because the deframer removes
  every sync word.
- The model gives every complete module at once, so on ``link_down`` it only
  discards the module still filling. Which complete modules the RTL still holds
  depends on ``out_ready``, so link-down cases are written by hand.

Front end and links
-------------------

``frontend.frontend_order`` sends chips 0 to 7 in descending double columns and
then chips 8 to 15 in ascending double columns. Within one double column of one
chip it shuffles the hits with the case's random generator. ``decoded_order``
gives the order of the decoded stream from an arrival order. The framer puts a
sync word in every slot whose index is 127 modulo 128, which keeps a sync word
in every 128 slots, and fills every idle slot with sync. Each link of a top case
starts with 8 sync words.

Event mix
---------

At full rate the design takes 160 M hits/s at a 100 kHz accept rate, which is
1,600 hits per event and 400 per link. We send 16 modules per link per event,
so a module has 25 hits on average. The table gives every parameter of the mix
and says where it comes from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Hit words and link rate
     - 32 bits, 40 M hits/s per link
     - A Multi-Core FPGA-based Clustering Algorithm for Real-Time Image Processing, "ATLAS Fast Tracker", and Performance of a Real-time Multipurpose 2-Dimensional Clustering Algorithm Developed for the ATLAS Experiment, section I
   * - Most common cluster size
     - two or three pixels
     - A Multi-Core FPGA-based Clustering Algorithm for Real-Time Image Processing, "Clustering Readout"
   * - Clean single-particle clusters
     - at most 3 x 5 pixels
     - Performance of a Real-time Multipurpose 2-Dimensional Clustering Algorithm Developed for the ATLAS Experiment, section II.B
   * - Clusters reaching the end of the window, dense top-quark sample
     - 1.6 %
     - Performance of a Real-time Multipurpose 2-Dimensional Clustering Algorithm Developed for the ATLAS Experiment, section III.B
   * - Cycles per hit of the reference design
     - about 10
     - A Multi-Core FPGA-based Clustering Algorithm for Real-Time Image Processing, "Results"
   * - Modules per link per event
     - 16, all sent, empty ones included
     - our choice
   * - Occupancy of a module
     - gamma distributed, shape 2, mean 1
     - our choice
   * - Tracks per module
     - Poisson, mean 6.5 times the occupancy
     - our choice, sets the mean to 25 hits
   * - Clean cluster size in pixels, weights
     - 1: 12, 2: 32, 3: 24, 4: 10, 5: 7, 6: 4, 7: 3, 8: 2, 9 and 10: 1 each,
       11 and 12: 0.5 each, 13: 0.4, 14 and 15: 0.3 each
     - our choice
   * - Clean cluster shape
     - random connected growth in a box of at most 3 columns by 5 rows
     - our choice of orientation, since the window is taller than wide
   * - Merged clusters
     - 8 % of tracks, two clean clusters offset by -2 to 2 rows and -1 to 2
       columns
     - our choice
   * - Oversized clusters
     - 1 % of tracks, a track of 9 to 14 columns or of 22 to 30 rows
     - our choice
   * - Noise
     - Poisson, mean 0.8 single hits per module
     - our choice
   * - ToT
     - ``min(15, 1 + floor(e))`` with e exponential of mean 5, noise 0 to 3,
       a shared pixel takes the sum capped at 15
     - our choice

Tracks are placed uniformly over the module and clipped at its edges. The
measured figures of the mix are in ``runs/model-mix.md``.

Adversarial modules
-------------------

Each adversarial module has a generator in ``adversarial.py``. Where a case
needs a given seed hit, that hit is alone in the lowest double column, because
the order within a double column is scrambled.

.. list-table::
   :header-rows: 1

   * - Name
     - Contents
   * - ``isolated_band``
     - 256 isolated hits on even rows and columns of rows 150 to 170
   * - ``dense_pairs``
     - 128 vertical two-hit clusters packed into rows 150 to 171
   * - ``over_cap``
     - 300 hits anywhere, so the decoder keeps 256 and flags overflow
   * - ``edge_right``
     - a ten-column seed cluster split at the right edge, and a cluster that
       touches the guard column, is blocked and is read whole in the next pass
   * - ``edge_above``, ``edge_below``
     - a seed cluster leaving the window through row ``origin_row - 1`` or
       ``origin_row + 21``
   * - ``edge_corner``
     - seed clusters that leave only diagonally through ``right[0]`` and
       ``right[22]``
   * - ``edge_left_mark``
     - the far part of a split seed cluster, read in a later pass as an
       ordinary cluster at the left of its window and flagged only by its mark
   * - ``reload_order``
     - a leftover hit and a spilled hit of one pair, which must be reloaded by
       double column to stay together
   * - ``double_column_pairs``
     - two-pixel clusters across double-column, chip and half-module boundaries
   * - ``module_corners``
     - clusters at rows 0 and 327 and columns 0 and 143
   * - ``duplicate_pixel``
     - the same pixel twice, alone and inside a cluster
   * - ``empty``
     - no hits
   * - ``column_stack``
     - 256 hits in four columns over all rows, which reaches the cap
   * - ``cap_search``
     - a seeded search over column stacks for a module that reaches the cap at
       each kind of check point with hits left to flush, and one with nothing
       left to flush
   * - ``marked_flush_search``
     - a capped module whose flush carries a marked hit

Case files
----------

The generated folders are ``core/mix_small``, ``core/adversarial``,
``core/cap``, ``decoder/clean``, ``decoder/malformed``, ``decoder/restore``,
``decoder/overflow``, ``decoder/order``, ``top/smoke``, ``top/mix_short``,
``top/malformed``, ``top/cap_loss`` and the event-rule cases of the testbench
page. Folders whose names start with ``hand_`` or ``control_`` are written by
hand and the generator never touches them. Every generated file starts with a line
that says it is generated and by which command. That line is a ``//`` comment in
hex files and a ``#`` comment in text files.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
   * - ``core/*/in.hex``
     - 36-bit value in 9 hex digits. Bit 32 marks a descriptor word, bits 31..0
       are the core input word. Module i has event tag ``i mod 16``, link
       ``i mod 4`` and the blocks ``8(i mod 2)`` to ``8(i mod 2) + 7`` in all
       eight entries of its block list.
   * - ``core/*/expect.hex``
     - record in 9 hex digits, type in the top nibble. Per module, type 0
       records carry the cluster words in output order, then type 1 carries
       ``done_desc`` bits 31..0 and type 2 the module's T.
   * - ``core/*/modules.txt``
     - module, with its name, hits, clusters, T and cap check point, for
       reading only
   * - ``decoder/*/in.hex``
     - deframed link word in 8 hex digits
   * - ``decoder/*/expect.hex``
     - decoded item in 9 hex digits, kind in the top nibble
   * - ``decoder/*/counts.txt``
     - counter name and decimal value, in the order malformed, out_of_order,
       overflow_drop, restored, mismatched, context_drop, down_drop
   * - ``top/*/link0.hex`` to ``link3.hex``
     - slot of the link in 8 hex digits, sync and idle words included
   * - ``top/*/expect.txt``
     - ``event`` line per event in order, then per module in order of input
       link and arrival a ``module`` line with the output module header and its
       ``cluster`` lines in output order

Module order within an event, the output link of a module and event trailer
bits 15..8 are free, and ``expect.txt`` says so in its second line. The top
model predicts only streams in which every link carries the same events in the
same order with no restored event header or trailer, so every member field is
``F`` and the skip field is 0. It raises ``NotPredicted`` for any other
stream. An event trailer word that names another event than the one open on
its link closes that link's share with an error, as in the event unit, so the
model sets the link's bit in the error field. ``top/malformed`` therefore
contains malformed words, stray hits, out-of-order hits, missing and
mismatched module trailers, capped modules and a mismatched event trailer on
every link in event 502, which shows error ``F``, but no event-level
restoration.

The ``events`` model of the event-rule cases also takes restored event
headers and trailers. There a trailer item with its restored bit or its
mismatch mark closes the link's share with an error, and the events that a
link skips or loses show its error too.

Generation is deterministic. Each folder draws from its own generator seeded
with the string ``"<seed>:<bench>/<name>"``, so a change to one folder leaves
the others alone. The test ``test_cases`` regenerates every folder into a
scratch directory and compares it byte for byte with the committed files, and
checks that each ``core`` expectation follows from its own ``in.hex``.

Split report
------------

``grouping.components`` groups the hits of the whole module into connected
components with side and diagonal neighbors, with repeated pixels in one
component. A component is split when its hits end up in more than one output
cluster. The report counts split components, how many of them have every part
flagged (split or cap), how many have an unflagged part, the components wider
than 8 columns or taller than 21 rows, and whole components that were flagged
split anyway. The only unflagged splits the core can make come from a repeated
pixel, whose second hit becomes a cluster of its own.

Full-rate timing
----------------

``system.FullRate`` follows every module of a run of mix events through the
design in time and gives each event's latency, from the end of its last hit slot
on any link to the end of its event trailer on the later output link.

.. list-table::
   :header-rows: 1

   * - Stage
     - Model
   * - Arrival
     - event k becomes available to every sender at k x 10 us. A sender sends
       its words back to back at 50 M slots/s, with sync in every 128th slot
       and in idle slots, and falls behind when an event has more words than
       fit in 10 us.
   * - Receiver and decoder
     - a module is complete 10 core cycles after its trailer slot ends. The
       decoder buffering is not limited in the model, and the peak of
       undispatched words per link is reported instead.
   * - Dispatch
     - one module at a time per link, h + 2 core cycles on the bus, to a core
       that is not clustering and has a free slot, an idle core first. A
       module of a later event than the oldest open one leaves at least one
       such core free. A module never queues behind a running one.
   * - Core
     - starts when the whole module is in its slot, runs T cycles at 80 MHz
       from the fast core model, and is done 8 cycles later.
   * - Merger and output
     - the oldest open event's done modules go to the output link with fewer
       words queued (link 0 on a tie) as a header and their clusters at 100 M
       words/s with a sync in every 1,024 words. The slot is freed when the
       copy ends. The event closes when all four event trailers are in and all
       its modules are sent, and both links then send its trailer.
