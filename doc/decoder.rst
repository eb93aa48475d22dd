Hit decoder
===========

Each link has a hit decoder in the core domain. It checks every word from the
link's crossing FIFO, restores missing trailers, caps each module at 256 hits
and reorders the module into double-column order (A Multi-Core FPGA-based Clustering Algorithm for Real-Time Image Processing, "Hit Decoder"). A module is given to the distributor only once it
is complete, as a module header item with its hit count followed by its hits.
Sync words never reach the decoder because the deframer removes them.

Normal operation
----------------

The decoder is idle, inside an event, or inside a module. An event header opens
an event and is passed on at once. A module header opens a module. Hits of rows
0 to 163 are pushed on a LIFO and hits of rows 164 to 327 go to a FIFO. At the
module trailer the module is complete. It drains by popping the LIFO and
reading the FIFO, and at each step the hit with the lower double column goes
first. On a tie the LIFO goes first. The LIFO and FIFO are double-buffered, so
the next module fills while the previous one drains. An event trailer closes the
event and is passed on behind the event's last module.

Malformed words
---------------

A word that is not one of the formats on the formats page is dropped and
counted as malformed. A hit is also dropped as out of order, and counted, when:

- it is a hit of rows 0 to 163 that arrives after a hit of rows 164 to 327 of
  the same module;
- it is a hit of rows 0 to 163 whose double column is higher than that of the
  previous such hit;
- it is a hit of rows 164 to 327 whose double column is lower than that of the
  previous such hit.

Restored words
--------------

.. list-table::
   :header-rows: 1

   * - Word
     - Idle
     - In an event
     - In a module
   * - Event header
     - open the event
     - restore the event trailer, then open the event
     - restore the module trailer and the event trailer, then open the event
   * - Module header
     - restore the event header with the last event number plus one, then open
       the module; with no earlier event since reset, drop it
     - open the module
     - restore the module trailer, then open the module
   * - Hit
     - drop
     - drop
     - keep, subject to the order check and the cap
   * - Module trailer
     - drop
     - drop
     - close the module
   * - Event trailer
     - drop
     - close the event
     - restore the module trailer, then close the event

Every drop in the table is counted. A restored module trailer sets the trailer
restored bit of its module header item. A restored event trailer sets bit 31 of
the event trailer item, and a restored event header sets bit 31 of the event
header item. A module trailer whose module ID differs from its header, and an
event trailer whose event number differs from the open event, still close the
module or event and are counted as mismatched. The items carry the numbers of
the header. A mismatched event trailer also sets bit 30 of its item, and the
event unit closes the link's share of the event with an error on either bit.
For example, event header 0x67 followed by event trailer 0x65 gives a
trailer item of kind 3 with payload 0x40000067.

Cap
---

The first 256 hits of a module that pass the order check are kept. Later hits
are dropped and counted, and the module header item gets its overflow bit.

Link down
---------

While ``link_down`` is asserted every word from the link is dropped and counted.
On its rising edge the decoder discards the module it is filling and every
complete module that has not yet been given to the distributor, counting their
hits, and returns to idle. It gives no trailer for the open event, because the
event merger closes the link's open events with an error trailer itself. Items
already given to the distributor stand.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - core clock and the core domain's synchronous reset
   * - ``word_valid``, ``word_data[31:0]``, ``word_ready``
     - in, in, out
     - words from the crossing FIFO
   * - ``link_down``
     - in
     - the link's down flag, in the core domain
   * - ``out_valid``, ``out_data[33:0]``, ``out_ready``
     - out, out, in
     - the decoded module stream ``{kind, payload}``
   * - ``out_commit``
     - in
     - the module header sent last was taken by the event unit, one cycle
       after the take
   * - ``count_pulse[6:0]``
     - out
     - one-cycle pulses, one per counted event: malformed, out of order,
       overflow drop, restored word, mismatched trailer, context drop, down
       drop (bit 0 to bit 6). A discard on the down edge walks the discarded
       hits at one per cycle and pulses bit 6 for each.

The decoder accepts one word per cycle and gives one item per cycle. It holds
``word_ready`` low only when both module buffers are full and the item queue
cannot take more.
