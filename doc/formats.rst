Word formats and unit interfaces
================================

This page fixes every word that crosses a pin or a unit boundary. The RTL, the
reference model and the testbench are all written against it, so a change here
is a change to all three.

Bit ranges are written high to low. Reserved bits are sent as zero. The sender
of a reserved field never relies on the receiver checking it, except where the
hit decoder is said to drop a word for it.

Input link words
----------------

Each input link carries 32-bit words. Hits have bit 31 clear. Control words
have bit 31 set and a type in bits 31 to 28.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31..28
     - Fields
   * - Hit
     - ``0xxx``
     - [30:22] row (0 to 327), [21:14] column (0 to 143), [13:10] ToT (0 to 15), [9:0] reserved
   * - Event header
     - ``1000``
     - [27:24] reserved, [23:0] event number
   * - Module header
     - ``1001``
     - [27:12] reserved, [11:0] module ID
   * - Module trailer
     - ``1010``
     - [27:12] reserved, [11:0] module ID
   * - Event trailer
     - ``1011``
     - [27:24] reserved, [23:0] event number
   * - Sync
     - ``1111``
     - the constant ``0xF1AC3B5D``

The sync word is also the idle filler, so every slot that carries no data
carries a sync word. The sender puts a sync word in at least every 128th slot.
The constant differs from each of its seven nibble rotations in at least 14
bits, so a lane-aligned but word-misaligned receiver never sees it in a run of
idle words.

Any other word is malformed. A hit with row above 327, column above 143 or a
non-zero reserved field is malformed. Event numbers are compared modulo 2^24 as
signed differences.

Input lane order
~~~~~~~~~~~~~~~~

A word takes eight bit times on four lanes. In bit time t (0 to 7) lane k
(0 to 3) carries word bit ``28 - 4t + k``, so bits 31 to 28 go first with bit
31 on lane 3. The forwarded clock runs at 200 MHz and the lanes are DDR at 400
Mb/s, with the clock edges centered in the data eye by the sender. Bit time 0
of a word may fall on either clock edge.

Front-end order
~~~~~~~~~~~~~~~

A module is 328 rows by 144 columns, read by 16 front-end chips of 164 rows by
18 columns in two rows of eight (Performance of a Real-time Multipurpose 2-Dimensional Clustering Algorithm Developed for the ATLAS Experiment, section
II; A Multi-Core FPGA-based Clustering Algorithm for Real-Time Image Processing, "ATLAS Pixel Module"). Chips 0 to 7 cover
rows 0 to 163 and chip k holds columns ``18(7-k)`` to ``18(7-k)+17``. Chips 8
to 15 cover rows 164 to 327 and chip k holds columns ``18(k-8)`` to
``18(k-8)+17``. The chips are read in order 0 to 15. The lower chips are
mounted rotated, so chips 0 to 7 give their hits in descending double-column
order and chips 8 to 15 in ascending double-column order. Within one double
column the order of hits is free (scrambled). A double column is ``column >> 1``.

A well-formed module is: module header, the hits of chips 0 to 7, the hits of
chips 8 to 15, module trailer. A well-formed event is: event header, any number
of modules, event trailer.

Decoded module stream
---------------------

The hit decoder gives each link's modules to the module distributor as a
stream of 34-bit items ``{kind[1:0], payload[31:0]}`` on a valid and ready
handshake in the core domain. A module is only given once it is complete, so
its header already carries its hit count.

.. list-table::
   :header-rows: 1

   * - kind
     - Item
     - Payload
   * - 0
     - Event header
     - [31] header restored, [23:0] event number
   * - 1
     - Module header
     - [31] overflow, [30] trailer restored, [29:21] hit count (0 to 256), [11:0] module ID
   * - 2
     - Hit
     - [20:12] row, [11:4] column, [3:0] ToT
   * - 3
     - Event trailer
     - [31] trailer restored, [30] mismatched (the trailer word named another event), [23:0] event number

The hits of a module follow its header in ascending double-column order. Within
a double column the hits of rows 0 to 163 come first, in the reverse of their
arrival order, and then the hits of rows 164 to 327 in arrival order.

Handshake
~~~~~~~~~

An item moves from the decoder into the event unit's input slice in a cycle
where ``out_valid`` and ``out_ready`` are both high. ``out_ready`` is a
register of the slice, so it never depends on ``out_valid`` or on anything the
event unit decides in that cycle. It is low from the second cycle of a core
reset to the first cycle after it, and the decoder holds ``out_valid`` low
while ``rst`` is asserted.

A transfer into the slice does not give a module to the distributor. The
module is given when the event unit takes its header from the slice, and the
slice reports that take on ``out_commit`` in the next cycle. Until then the
header and every hit behind it are tagged on both sides. The rules are:

- The event unit never takes a module header while ``link_down`` is high.
- In the first cycle of ``link_down`` (the down edge) the decoder removes its
  tagged items, unless ``out_commit`` is high in that cycle, and the slice
  drops its own tagged entries, including a tagged item that moves across in
  that cycle. Both sides see the same edge, so a module is either given on
  both sides or discarded on both.
- Once a header is given, the decoder offers the hits of its module one per
  cycle while ``out_ready`` is high, even while ``link_down`` is high, and the
  slice passes one item per cycle, so the core port sees no gap.

For example, if the event unit takes a header in cycle t and ``link_down``
rises in cycle t + 1, ``out_commit`` is high in cycle t + 1, the decoder
counts the module as given and sends the rest of its hits. If ``link_down``
rises in cycle t instead, the take cannot happen, and the header and its hits
are dropped in both places.

Core input port
---------------

The distributor writes a module into a core as two descriptor words and then
its hits, one word per core cycle with no gaps and no back-pressure. It only
writes to a core whose ``in_slot_free`` is asserted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``in_valid``
     - 1
     - word present
   * - ``in_desc``
     - 1
     - the word is a descriptor word (the first two words of a module)
   * - ``in_data``
     - 32
     - descriptor or hit
   * - ``in_slot_free``
     - 1
     - out: at least one of the two input slots is free
   * - ``in_idle``
     - 1
     - out: both slots free and the core is not clustering

Descriptor word 0 is [31:28] event tag, [27:26] link, [25] overflow, [24]
trailer restored, [23:12] module ID, [8:0] hit count. Descriptor word 1 is the
output block list, eight 4-bit block numbers with block i in bits
``4i+3 .. 4i``. A module with h hits owns ``max(1, ceil(h/32))`` blocks and
only that many entries are used. A hit word is [20:12] row, [11:4] column,
[3:0] ToT, as in the decoded stream.

Core output
-----------

Each core has a 512-word output RAM, written in the core domain and read in the
out domain. It is 16 blocks of 32 words. Cluster word j of a module goes to
address ``{block[j >> 5], j[4:0]}``.

When a module's last cluster word is written, the core raises ``done_valid``
and holds it with ``done_desc`` until ``done_ready``. ``done_desc`` is 64 bits:
[63:32] the block list, [31:28] event tag, [27:26] link, [25] overflow, [24]
trailer restored, [23:12] module ID, [11] cap reached, [10] any split, [9] 0,
[8:0] cluster count.

Output link words
-----------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31..28
     - Fields
   * - Cluster
     - ``0xxx``
     - [30] split, [29] cap (forced single hit), [28:16] row centroid, unsigned 9.4, [15:4] column centroid, unsigned 8.4, [3:0] hit count, saturating at 15
   * - Event header
     - ``1000``
     - [23:0] event number
   * - Module header
     - ``1001``
     - [27:26] input link, [25] overflow, [24] cap reached, [23] trailer restored, [20:12] cluster count, [11:0] module ID
   * - Event trailer
     - ``1011``
     - [27:24] member links, [23:20] links that closed with an error, [19] overflow in some module, [18] some member skipped the event, [17] cap reached in some module, [15:8] modules sent on this output link (modulo 256), [7:0] event number bits 7..0
   * - Sync
     - ``1111``
     - ``0xF1AC3B5D``

Each output link sends, per event, an event header, the modules given to it,
each behind its module header, and an event trailer. There is no module
trailer. A sync word goes out at least every 1,024 words and in every idle
slot.

Output lane order
~~~~~~~~~~~~~~~~~

A word takes four bit times on eight lanes. In bit time t (0 to 3) lane k
(0 to 7) carries word bit ``24 - 8t + k``. Lanes run DDR at 400 Mb/s from
x1 output cells on the 200 MHz serializer clock. Bit time 0 of a word leaves on
a rising edge of that clock. The forwarded clock is the 200 MHz clock shifted
by 90 degrees.

Merger commands
---------------

The event merger runs in the core domain and tells each output link what to
send through a 36-bit asynchronous command FIFO, one per output link.

.. list-table::
   :header-rows: 1

   * - Bits 35..32
     - Command
     - Fields
   * - ``0000``
     - Send word
     - [31:0] the word
   * - ``0001``
     - Copy module
     - [31:27] core, [26:18] word count; always followed by a block-list entry
   * - ``0010``
     - Block list
     - [31:0] the block list of the preceding copy

After a copy the output link returns the blocks that the copy read to the
distributor through a 21-bit free FIFO, ``{core[4:0], block mask[15:0]}``, one
per output link. A module's blocks that its clusters do not reach are never
read, so the event unit frees them itself when it writes the copy command.

Common cells
------------

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``sync_bit``
     - two-flop synchronizer of a level, ``STAGES`` parameter
   * - ``reset_sync``
     - asynchronous assert, synchronous release
   * - ``async_fifo``
     - Gray-pointer FIFO with a first-word fall-through read port,
       ``WIDTH`` and ``DEPTH_LOG2`` parameters, ports ``por``,
       ``wr_clk wr_rst wr_en wr_data wr_full wr_level`` and
       ``rd_clk rd_rst rd_en rd_data rd_empty rd_level``. ``wr_rst`` and
       ``rd_rst`` are each side's own synchronous reset. Only ``por`` clears
       the pointers. Within five cycles of its own clock after either side's
       reset begins, each port is blocked (``wr_full`` and ``rd_empty``
       asserted), and the read side drops what is queued. Words written in
       the last few cycles before a reset began may still be crossing and come
       out after it, in order. The write side opens only after it has seen the
       read side open. A reset must last at least eight cycles of both clocks,
       because a read-side reset of three read cycles or less can let up to
       three words that were written during it through. Every reset in the
       design is at least that long.
