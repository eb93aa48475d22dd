Hit decoder implementation
==========================

The hit decoder RTL (``rtl/decoder/hit_decoder.v``) implements ``doc/decoder.rst``
for one link, with the ports given there. A word is decoded in the cycle it is
taken. It is either dropped and counted, turned into one entry of a small item
queue, or written as a hit into the module buffer being filled. A drain
sequencer walks the item queue in order. For each entry it sends the module
(header item, then the merged hits), then the event trailer, then the event
header that the entry carries.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hit_decoder_prefetch.v``
     - three-entry read-ahead queue behind a block RAM read port
   * - ``hit_decoder_buffer.v``
     - a pair of module buffers in two block RAMs, with their read-ahead
   * - ``hit_decoder_output.v``
     - output stage, an entry register and a two-entry buffer, that can
       withdraw an ungiven module
   * - ``hit_decoder.v``
     - decode, state machine, buffer control, item queue, drain sequencer,
       counter pulses

The files are listed in dependency order, as ``flow/rtl.f`` wants them.

Module buffers
--------------

A buffer holds one module. Hits of rows 0 to 163 are pushed on a stack (the
LIFO) and hits of rows 164 to 327 go into a FIFO. Either half can receive all
256 kept hits, so each half is 256 entries deep. A stored hit is the 21-bit
word ``{row[8:0], column[7:0], ToT[3:0]}``, which is exactly bits 20 to 0 of the
hit item, so the drain passes it on unchanged.

We use four buffers, not two. A DP16KD is 512 words deep in its 36-bit mode,
so one RAM holds the LIFO halves of two buffers and another their FIFO halves.
Two such pairs give four buffers in the same four block RAMs that two buffers
of 256 would occupy. Buffer ``b`` lives in pair ``b[0]``, slot ``b[1]``, and a
slot is address bit 8 of its pair's RAMs. Modules take the buffers in turn
(0, 1, 2, 3), so consecutive modules alternate between the pairs. While one
module drains through its pair's read ports, the next one reads ahead on the
other pair's ports, and the merge can go from the last hit of one module to the
header and first hit of the next without a gap.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Mapped to
   * - LIFO halves, pair 0 and 1
     - 512 x 21 each
     - one DP16KD each
   * - FIFO halves, pair 0 and 1
     - 512 x 21 each
     - one DP16KD each
   * - item queue, parts
     - 16 x 3
     - 1 TRELLIS_DPR16X4
   * - item queue, rest of the entry
     - 16 x 27
     - 7 TRELLIS_DPR16X4
   * - module info (one hit, no hit, count, overflow, trailer restored,
       module ID)
     - 4 x 25
     - 7 TRELLIS_DPR16X4

The decoder keeps one set of write counters for the module it is filling
(``kept``, ``lifo_count``, ``fifo_count``), because only one module fills at a
time. At the close it copies the LIFO and FIFO counts into the slot, and the
rest of the module header into the module info. The module info also gets
two flags, a count of exactly one and a count of zero, so the drain never
compares the count.

Item queue
----------

Every word that completes something makes exactly one queue entry. Its
parts ``{module, trailer, header}`` are kept in a table of their own, and the
rest of the entry is ``{trailer restored, trailer mismatched, header
restored, header event}``.
The parts always go out in that order, which covers every case of the
restoration table. For example, an event header 0x11 that arrives while module
7 of event 0x10 is filling makes the single entry {module, restored trailer,
header 0x11}. The drain then sends module 7's header item with its trailer
restored bit set, module 7's hits, the event trailer of 0x10 with bit 31 set,
and the event header of 0x11.

A module part refers to the next buffer in drain order, and its header fields
come from the module info. The trailer's event number is not stored. The drain
side keeps the number of the last event header it sent, and a trailer item
always closes that event. The queue is 16 deep, the natural depth of LUT RAM.
That is enough for four buffered modules, each with the event trailer and
header that can follow it.

Drain sequencer
---------------

The sequencer works on the head entry one part at a time. A module's last
hit, its finish, the pop of the item queue and the freeing of its buffer all
happen in one cycle, so what that decision reads is kept in registers formed
a cycle ahead, not decoded from the queue's LUT RAM and the hit count. Each
register below holds the value that such a decode would give in the same
cycle, and the item stream is unchanged by them.

.. list-table::
   :header-rows: 1

   * - Register
     - Meaning
   * - ``head_parts``
     - the head entry's ``{module, trailer, header}``, loaded on a pop from
       the parts table one entry behind the head, or from the word being
       pushed when the queue is empty or that entry is written in the same
       cycle
   * - ``at_module``, ``at_trailer``, ``at_header``
     - the part being sent. Each is formed for the next cycle both after a pop
       and for the head as it stands, and ``entry_finish`` picks one.
   * - ``module_done``, ``trailer_done``
     - the head entry's module or trailer has gone out
   * - ``header_sent``, ``given``
     - the module header item was pushed, and the event unit has taken it
   * - ``hits_left``, ``one_hit_left``, ``no_hit_left``
     - hits still to send, and whether that is one or none, loaded from the
       module info when the header item is pushed

The clears of ``module_done``, ``trailer_done``, ``header_sent`` and
``given`` are written as logic on the data input, not as branches that load a
constant. Written as branches, synthesis turned them into sync resets merged
with ``rst``, and ``module_finish`` and ``entry_finish`` then reached these
flip-flops through a shared LSR net, the worst decoder path of run 42 on grade
8 seed 1 and grade 7 seed 1 (11.94 and 13.27 ns, ``runs/full-size-grade8.md``).

A module finishes when it is discarded, or when it is given and has no hit
left or sends its last one (``last_hit``). For example, take a module of
two hits whose header the event unit has taken, with one hit sent. When the
second hit is at the head of the merge and the output stage has room,
``last_hit`` and ``module_finish`` are asserted in the same cycle. The hit
is pushed, the buffer is freed, and if the entry has no trailer or header
the queue pops, so the next entry's part registers are loaded for the
following cycle.

Drain and merge
---------------

Once a buffer's module is complete and it is its pair's read slot, the pair
loads the slot's counts and both sides start reading. The LIFO is read from the
top down and the FIFO from the bottom up. Each side issues a read only while
its queue entries plus the read in flight number fewer than three. That rule
uses registered state alone, so the merge decision never reaches a RAM enable,
and three entries keep one hit per cycle flowing.

The merge compares the two heads by double column (``column >> 1``) and takes
the LIFO head when its double column is lower or equal. So a tie goes to the
LIFO, and the order is that of the formats page. A side with no hits left is
simply skipped.

Output stage
------------

Every item the sequencer pushes goes into an entry register. From there it
moves into a two-entry buffer in any cycle in which the buffer holds fewer
than two items, and the buffer alone drives ``out_valid`` and ``out_data``.
The entry register is there for timing. Without it the path from a read-ahead
head through the merge compare and the item multiplexer into the buffer made
two long routing hops, and it was the worst core path of the full image in
runs 40 and 41 (12.61 to 13.98 ns, ``runs/full-size-grade8.md``). Now the
second hop starts at a flip-flop.

The read-ahead slots and the stage's data registers are cleared with their
queue's clear or the decoder reset, although nothing reads them empty. Every
flip-flop of an ECP5 logic tile shares one LSR net. Without the clear these
had no LSR, unlike most of the decoder's flip-flops, and in the 83 % full image of
run 41 the legaliser placed most of decoder 0's slots 20 or more tiles from
every cell they connect to (96 to 158 such cells per job). The clear costs no
logic on their paths.

.. list-table::
   :header-rows: 1

   * - Register
     - Meaning
   * - ``entry_valid``, ``entry_tag``, ``entry_data``
     - the item pushed last, not yet moved into the buffer, and its tag
   * - ``slot0``, ``slot1``, ``tag0``, ``tag1``
     - the buffer's two items and their tags
   * - ``read_index``, ``write_index``, ``fill``
     - the buffer's head, its next free slot and its item count

The sequencer pushes only while ``entry_valid`` is low or ``fill`` is not 2.
That signal, ``space``, is formed from registers of the stage alone, and so is
the move, so ``out_ready`` never reaches the sequencer. While the event unit
takes an item in every cycle, the buffer holds one item, the entry register
one, and one item per cycle goes through. ``out_ready`` is itself a register
of the event unit's input slice, and ``out_commit`` too, so every path between
the two units starts or ends at a flip-flop next to the boundary.

The register adds one cycle between a push and ``out_valid``, two cycles in
all. The stage holds up to three items. In simulation a push over an entry
register that cannot move, an untagged item behind a tagged one, and a
tagged push in a withdraw cycle stop the run.

Throughput
----------

The decoder takes one word per cycle. It holds ``word_ready`` low for a module
header that finds all four buffers busy (one draining, three complete), and
for a word that makes a queue entry while the queue is full. Both conditions
depend on bits 31 to 28 of the word and on registered state only.

A complete module drains in its hit count plus one cycles, and a module
header waits only when three modules have completed behind the one that is
draining. For example, a 256-hit module drains for 257 cycles. If it is
followed by four modules of at most one hit each, the fourth of those waits
for most of that time, and a stream repeating that pattern is taken at about
one word every two cycles. A stream in which no three modules complete during
one module's drain is taken at one word per cycle.

The output gives one item per cycle while ``out_ready`` is high and items are
waiting. When a module completes while the output has nothing else to send,
its header is pushed at once, reaches ``out_valid`` two cycles later, and its
first hit follows two cycles behind it (the read-ahead latency). A module is
finished only once its header has been taken, at the earliest in the cycle its
``out_commit`` arrives, so the output idles behind a module of a few hits until
the event unit takes its header. With the event unit taking in every cycle,
that loop from one header push to the next is five cycles. A run of empty
modules therefore goes out at one every five cycles (four before the entry
register), and a module of at least three hits does not wait on it. We
checked the cost with a throwaway testbench, not kept, that drives the
decoder with and without the register side by side, each through its own
input slice. Over 400 events of 16 modules, a stream of modules of 0 to 50
hits (25 on average) took 178,869 cycles against 178,830, one of 0 to 5 hits
33,858 against 30,186, and one of empty modules 32,808 against 26,407.

Rules of the decoder page
-------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is met
   * - malformed words
     - a hit is checked for row up to 327, column up to 143 and bits 9 to 0
       zero. A control word must have type 1000, 1001, 1010 or 1011. Anything
       else pulses bit 0.
   * - order check
     - ``lower_last`` and ``upper_last`` hold the double column of the last hit
       of each half that passed the check, and ``upper_seen`` records a hit of
       rows 164 to 327. They are cleared when a module opens.
   * - cap
     - ``kept`` counts hits written. At 256, a hit that passes the order check
       is dropped, pulses bit 2 and sets the module's overflow bit.
   * - restoration table
     - one decode of word type against the state (idle, event, module) gives
       the close, open and entry parts, and the restored bits of the entry.
       A module header in idle with no event since reset is a context drop.
   * - mismatched trailers
     - a module trailer's ID is compared with the module's and an event
       trailer's number with the open event's. Either pulses bit 4 and still
       closes. Items carry the header's numbers. The event trailer's result
       is also written into its queue entry and goes out as bit 30 of the
       trailer item.
   * - link down while asserted
     - every word taken while ``link_down`` is high is dropped and pulses bit 6.
       Because a word is decoded in the cycle it is taken, the level applies to
       exactly those words.
   * - link down rising edge
     - the filling buffer is freed, every complete buffer not yet given is
       marked discarded and later skipped by the sequencer, and the state
       returns to idle. The held hit count becomes the walk described below.
   * - no transfer in reset
     - ``word_ready`` and ``out_valid`` are gated by ``rst``, and
       ``count_pulse`` is a register cleared by it. The output stage's
       ``space`` is not, and neither is its own pop, because everything they
       feed is reset in the same cycle. With the reset in its pop, the
       decoder's reset copy reached the output stage's tag enables on the
       worst core path of run 42 on grade 7 seed 1 (13.61 ns).

Link down
---------

A module counts as given to the distributor once the event unit has taken its
header from its input slice, which ``out_commit`` reports one cycle later, and
not before. Until then, the header and any hit queued behind it in the output
stage carry a tag. The event unit takes no header while ``link_down`` is high,
so in the edge cycle ``given`` or ``out_commit`` covers every take. On a down
edge without either, the tagged items still in the output stage are removed
from its tail, the sequencer forgets the header it sent, and the buffer is
discarded like the others. A tagged entry register is dropped too, whether
or not it could have moved in that cycle. Because tagged items are always the
newest, an untagged entry register means that no slot is tagged either. The
commit clears every tag, the entry register's included, and an item pushed
or moved in the commit cycle arrives untagged. A tagged item that moves into
the slice in the edge cycle is not counted here, because the slice drops it.
A module is finished only after it is given, so nothing untagged can sit
behind a tagged item, and nothing is pushed for an ungiven module in the edge
cycle.

As a result, ``out_valid`` can fall without a transfer, but only in the cycle
after a rising edge of ``link_down``. Event headers and trailers already in the
item queue stand, and go out after the discarded modules are skipped.

The decoder keeps ``held_hits``, the kept hits of every module not yet given
(at most 4 x 256 = 1,024, so 11 bits). On the edge it is added to
``walk_left``, and the walk then pulses bit 6 once per cycle. It pauses in the
edge cycle and in any cycle in which a dropped word already pulses bit 6, so
every discarded hit gets its own pulse. The walk does not hold up anything
else. The 1,024-hit worst case takes 12.8 us at 80 MHz once words stop
arriving.

Counter pulses
--------------

``count_pulse`` is registered, so a pulse comes one cycle after the word that
caused it. An event header inside a module restores two words (the module
trailer and the event trailer). Its second pulse on bit 3 is carried to the
next cycle. The carry never exceeds one, because it is always spent before the
next module opens, and no other word restores two.

Choices where the contract is open
----------------------------------

The decoder page leaves a few points open. The RTL settles them as follows,
and the reference model agrees on every point it covers.

- ``word_ready`` cannot be low "only when both module buffers are full and the
  item queue cannot take more". A module header needs a free buffer whatever
  the queue holds, and a run of empty events can fill the queue while the
  buffers are free. So a word waits only for what it needs, as described under
  Throughput.
- "Given to the distributor" means the event unit has taken the module header
  item from its input slice, as ``out_commit`` reports. This is what lets a
  module held back in the slice or in the output stage be discarded on a down
  edge. It is also why ``out_valid`` can fall without a transfer in the cycle
  after that edge.
- There are four module buffers, not two. The discard on a down edge can
  therefore cover up to four modules (1,024 hits).
- The sync constant is counted as malformed if it ever reaches the decoder.
- Reserved bits of control words are not checked. Only a hit is dropped for a
  non-zero reserved field.
- The order check compares with the last hit of the same half that passed the
  check, including hits then dropped by the cap.
- Event items queued before a down edge are still sent.

Timing and resources
--------------------

Out of context, with the static placer and a target of 107 MHz, the unit
gives the figures below. The runs without the entry register are those of
``runs/decoder-ooc.md``, and on seeds 1 to 4 of grade 8 they reached 122.76
to 132.38 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Without entry register
     - With entry register
   * - grade 8, seed 1
     - 128.60 MHz
     - 126.07 MHz
   * - grade 8, seed 2
     - 127.50 MHz
     - 120.63 MHz
   * - grade 7, seed 1
     - 112.30 MHz
     - 110.68 MHz
   * - LUT4
     - 1,065
     - 1,061
   * - flip-flops
     - 797
     - 833
   * - logic cells in nextpnr
     - 1,453
     - 1,449

Both versions take 4 DP16KD, 106 CCU2C and 15 TRELLIS_DPR16X4. Out of
context nothing is far apart, so the entry register cannot show its gain
there. The losses are smaller than the spread between seeds without it. With
the register, the worst path of all three runs goes from a read-ahead
queue's index through the head multiplexers, the double-column compare and
the pop into a read-ahead queue's fill count (2.39 to 2.83 ns of logic).
Without it, the worst path ended in the output stage on grade 8 seed 1
(``slot0``) and grade 7 seed 1 (``tag0``), and in the item queue's fill count
on grade 8 seed 2. The decoder has not been placed in context since
the sequencer's registers were added. The four decoders are timed together
with the event unit in the wrapper described on the event unit page.

Verification
------------

``tb/decoder_tb.v`` drives the cases in ``tests/cases/decoder`` and compares
every item and all seven counters with the reference model. The event unit's
input slice (``event_slice``) sits between the decoder and the bench, which
takes items from the slice and never takes a module header while
``link_down`` is high, so the commit and withdraw rules are those of the top
level. It stalls both sides at random, and it exercises link down, with and
without a held output, and a reset in mid-traffic. All cases pass in Icarus.
With a slice that keeps its tagged entries on a down edge, ``hand_link_down``
fails with 11 items received against 9 expected.

``tb/decoder_lockstep.sh`` runs the decoder in the tree beside the decoder of
a git revision (``HEAD`` unless given) and compares every port, and the
output of each one's event slice, in every cycle. The word stream is random
traffic in merge order with malformed and out-of-order words, modules of 0,
1, 2 and over 256 hits, link-down pulses and resets, and the bench takes at a
random rate with long stalls. It is not part of the test suite, because it
needs the reference revision. It was used to show that the sequencer's
registers left the item stream unchanged, and it fails from cycle 434 of
seed 1 if ``one_hit_left`` is loaded from a compare with 3 in place of 2.

The entry register delays the output by a cycle, so the strict comparison
fails against a revision without it. With ``LATE_OUTPUT=1`` the script
compares the two decoders by what they deliver. Each decoder takes every word
in its own time, the bench takes from each slice on its own, and a side that
has taken more items than the other waits for it. Every item taken from the
two slices is compared in order, each ``count_pulse`` bit by its total count,
and ``word_ready`` in every cycle in which ``rst`` or ``link_down`` alone
decides it. Because a down edge and a reset act on what has been taken so
far, the bench raises ``link_down`` and ``rst`` only when both sides have
taken the same number of items. ``DECODER_DIR`` points the script at another
folder of decoder sources, for example a copy with a fault planted in it.

.. code-block:: sh

   LATE_OUTPUT=1 BUILD_DIR=build/decoder_lockstep sh tb/decoder_lockstep.sh HEAD 3 300

Against the revision without the entry register, seeds 1 to 6 of 300 events
each pass in this mode (12,753 to 15,954 items per seed, 1 to 6 withdraws).
With the entry register moving into a full buffer, seed 1 fails at item 3 in
cycle 406. With a withdraw that ignores the entry register's tag, seed 1
fails at item 2,272 in cycle 14,782 and seed 2 at item 1,012 in cycle
5,286.

``formal/equiv.sh`` proves a rewrite that should change no register, rather
than sampling it. It flattens the decoder in the tree and the decoder of a
git revision, matches registers and wires by name, and runs yosys's
``equiv_simple`` and ``equiv_induct`` until every match is proven.
``UNMATCHED`` names internal wires that are meant to differ. The clears as
logic and the output stage's pop without the reset prove equal to the
decoder of ``efcc323`` (2,283 cells), with ``pop``, ``removed`` and ``slot``
of the output stage left unmatched, since they differ only in reset cycles.
Against ``2feec28``, which has no entry register, 328 cells stay unproven
and the script fails.

.. code-block:: sh

   UNMATCHED="output_stage.pop output_stage.removed output_stage.slot" \
     sh formal/equiv.sh efcc323 hit_decoder rtl/decoder/hit_decoder_prefetch.v \
     rtl/decoder/hit_decoder_buffer.v rtl/decoder/hit_decoder_output.v rtl/decoder/hit_decoder.v
