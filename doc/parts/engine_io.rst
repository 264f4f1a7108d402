Engine I/O: slot readers and output rings
-----------------------------------------

Each engine holds six ``slot_reader`` instances, one per slot, and one ``output_rings``. A slot reader takes the fetch words of its slot from the SDRAM domain and presents the next 33 bits of the segment to the loop. The output rings pack the loop's tokens and segment marks into the 72-bit entries of the unit interface note and hold them for the link. A slot has one turn every six cycles, in which it uses at most 33 bits and emits at most one token or one mark.

Slot reader
~~~~~~~~~~~

The reader is a 512x36 ``dc_fifo`` with its write side brought out in the SDRAM domain, and a 64-bit bit buffer made of a low word register and the FIFO's own output register (the head). Bits are never moved. A 5-bit offset ``s`` points at the next bit in the low word, and the funnel takes 33 bits of the window (head above low word) into the register ``bits``.

A consume of ``n`` bits takes effect on the next edge:

- If ``s + n`` stays inside the low word, only ``s`` moves.
- If it passes the low word, the head is loaded into the low word in the same edge and ``s`` becomes ``s + n - 32``. The FIFO then offers the next word as the head in the following cycle.
- If it passes the head too (``s = 31`` and ``n = 33``), both words are used up and the low word is empty. It refills from the new head in the next cycle.

An empty low word refills from the head whenever the head belongs to the segment, with no shifting, because every word but the last of a segment holds four bytes. A word's valid-byte count is applied when it is loaded. Once the segment's last word has left the FIFO the head reads as zero, and an emptied low word reads as zero because the funnel masks it with ``low_valid``, so bits past the segment's last byte are zero.

The segment flags (``active``, ``discarding``, ``taken_last``, ``cut``) are combined into two registers of their own, loaded from the flags' next values: ``open`` (active, not discarding, last word not taken, not cut) and ``occupied`` (active or discarding, the inverse of ``idle``). A word of the FIFO belongs to the segment when the FIFO shows it and ``open`` is set. The flush and valid flags of the FIFO are kept out of the paths into ``bits``, ``bits_left`` and the FIFO's read side:

- The head is cleared in the funnel by ``open`` alone. When ``open`` is set and the FIFO shows no word, ``bits_ready`` and ``last_in`` are low, so the loop never uses the stale head.
- ``bits_left`` adds the head by ``open`` too, and is exact whenever ``bits_ready`` is high.
- The FIFO's ``read_ready`` is formed with ``open`` in place of the word's presence, because the FIFO ignores it while it shows no word or flushes. The reader's own state still moves only on words that the FIFO shows.
- ``read_ready`` and the low word's load test only whether the consume carries past bit 32 (``s + n >= 32``), not the low word's byte count. Every word but a segment's last holds four bytes, so the two agree whenever the low word is not the last, and after a last low word the head is never taken.

The low word takes the head in every cycle in which it is empty or a consume carries past bit 32, and ``low_valid`` alone says whether it holds bits. Its 32 flops therefore have neither a clear nor an enable that waits for the reload test.

========================== ========= ===============================================================
Port                       Direction Meaning
========================== ========= ===============================================================
``write_*``                 in, out   the ``dc_fifo`` write side in the SDRAM domain (fetch words, ``write_free`` 10 bits)
``clock``                  in        engine clock
``reset``                  in        engine-domain reset
``start``                  in        pulse at assignment
``bits``                   out       33 bits, first bit in bit 0, registered
``bits_ready``             out       the next turn can take up to 33 bits
``bits_left``              out       7 bits, exact once ``last_in`` is high
``last_in``                out       the segment's last word is in the buffer
``consume``                in        pulse from stage 6
``consume_count``          in        6 bits, 0 to 33
``finish``                 in        pulse when the segment ends
``idle``                   out       no segment and nothing left to discard
``flushed``                out       a FIFO flush took words of the open segment
========================== ========= ===============================================================

Timing to the loop
~~~~~~~~~~~~~~~~~~

The loop's consume reaches the reader in the slot's stage 1, and the reader applies it at the end of that cycle. ``bits_ready``, ``bits_left`` and ``last_in`` are formed from registers and show the consume from stage 2 on, and ``bits`` from stage 3 on. The loop reads ``bits_ready`` in stage 2, ``bits_left`` and ``last_in`` in stage 3 and ``bits`` in stage 4, and the window does not change between a cycle with ``bits_ready`` high and the next consume.

``bits_ready`` is high when any one of these holds:

- ``last_in`` is high;
- the low word holds at least one bit and the head belongs to the segment (at least 33 bits, because the head is a full word unless it is the last);
- the low word is empty and the head and a second word behind it belong to the segment. The low word refills in the next cycle and ``bits`` is right three cycles after the consume.

The third case keeps a turn that ends exactly at the end of the head from costing the slot its next turn. ``bits_left`` reads 64 in that case, and is exact (low word plus head, at most 64) otherwise.

Segments
~~~~~~~~

``start`` opens a segment, and the reader takes nothing after a word with the last flag until the next ``start``. ``finish`` closes the segment and clears the buffer. After an early finish (the last word not yet out of the FIFO) the reader discards words up to and including the next word with the last flag, also as they arrive, and ``idle`` stays low until then. A ``start`` during a discard is held until it ends, so a segment never starts on another segment's bytes. A consume in the cycle of a ``start`` or ``finish`` is ignored.

A FIFO flush (an SDRAM-domain or engine-domain reset) ends a discard. A flush while a segment is open, or a ``start`` while the FIFO still flushes, sets ``flushed``, because the segment can never receive its remaining words. The reader then offers no bits, ``bits_ready`` stays low unless ``last_in`` was already high, and the loop ends the segment as aborted, with no discard at its finish. This relies on control sending no read request between an SDRAM-domain reset and its acknowledgement.

Output rings
~~~~~~~~~~~~

One 512x72 memory holds six rings of 64 entries, ring ``r`` at addresses ``64 r`` to ``64 r + 63``. It is four DP16KD in the 1024x18 mode, written on the engine clock through port A and read on the link clock through port B and its output register. Each ring has a 7-bit write pointer, a 7-bit read pointer and a 7-bit count of finished frames. The read pointer crosses to the engine side and the frame count to the link side as Gray codes, which is why a ring has a power-of-two size (design review, row 12).

The loop's tokens and marks are registered on entry. A token goes into its ring's pack (three 16x20 distributed RAMs addressed by bank and ring), and a pack of three tokens becomes a pending tokens entry while the ring switches to its other bank. An end mark turns a partial pack into a pending tokens entry with a count of 1 or 2 and then raises a pending end entry. A start mark raises a pending start entry, whose fields sit in an 8x48 distributed RAM.

The write port serves pending entries one a cycle, starts first, then tokens entries, then ends, each kind round-robin over the rings. A start therefore waits only behind other starts, and a full pack at most twelve cycles. A ring's own entries still leave in the order they arrived:

- while a ring's end waits, every tokens entry of that ring is older than its next start, so its tokens go before its end, and its start waits for the end;
- otherwise every tokens entry of a waiting start's ring is newer than the start, so the start goes first anyway.

The grant is registered, the entry is read from the RAMs and registered in the next cycle, and the memory is written in the cycle after. The write pointer's Gray copy changes on the edge that writes the entry, and the end count's one cycle later.

``ring_room[r]`` is high while ring ``r`` can take what one more turn of its slot can bring (a partial pack, an end and the next start). It is a register, high while the entries written, the pending tokens entry, a non-empty pack, a token in the input register, a grant in flight and a waiting start sum to at most 60 of 64. The extra entry covers a token on the loop's output in the cycle in which ``ring_room`` is formed, and the five one-bit terms are compared with the level through a table to keep a chain of adders out of the path. ``ring_room[r]`` is also low while ring ``r`` has an end entry pending or a mark on the loop's output or the rings' input, so the next segment's start never overtakes the end. Only a waiting end can cost a turn, the initial turn of the next segment.

The write side also cuts each ring's entries into frames by the frame rule of the ring interface. The length of each finished frame, 1 to 30 entries, is written to a 32x5 distributed RAM of its ring at the frame count, and the count moves a cycle later, so the link side never sees a count before its length and entries. A ring holds at most 32 finished frames, because every frame but a segment's empty last frame has two entries or more and such a frame follows one of 28 entries or more.

On the link side ``frame_ready``, ``ring_level``, the read port and ``flushing`` follow the ring interface (interface specification, Link). The ring counts a run's reads against the frame's length from its own ``ring_level`` register, then registers the end of the frame and moves its count of frames read. The link side keeps no count of unread entries, because the frame lengths bound every read.

Ring budget. A ring offers a frame at 30 entries at most. The framer serves the 24 rings in turn, so a ready ring waits behind at most 23 frames, 23 x 32 / 150 MHz = 4.9 us, plus under 0.07 us for the registered interface's status and settling. Its slot adds at most 15 M/s x 4.97 us = 75 tokens (25 entries) meanwhile, so the ring needs 30 + 25 = 55 entries plus the three that ``ring_room`` keeps free, which fits 64. The ring served last keeps its turn while it is ready, which can delay the others by at most two full frames, and this bound does not count that case.

====================== ========= ===================================================================
Port                   Direction Meaning
====================== ========= ===================================================================
``clock``              in        engine clock
``reset``              in        engine-domain reset
``token_valid``        in
``token_slot``         in        3 bits
``token``              in        20 bits
``mark_valid``         in        at most one token and one mark a cycle, for different slots
``mark_slot``          in        3 bits
``mark_kind``          in        1 start, 2 end; other kinds are ignored
``mark_data``          in        48 bits, the start or end entry's fields
``purge``              in        from control's ``ring_purge`` register; starts a flush and cuts segments while high
``ring_room``          out       6 bits, registered
``link_clock``         in        link clock
``link_reset``         in        link-domain reset
``frame_ready``        out       6 bits, a finished frame is held; registered
``ring_level``         out       6 x 7 bits, entries of the oldest finished frame, 1 to 30; registered
``read_enable``        in        registered on arrival
``read_slot``          in        3 bits, 0 to 5; registered on arrival
``read_data``          out       72 bits, the entry, three cycles after ``read_enable``; bit 67 set when it was not read
``flushing``           out       6 bits, all equal, high during the link side of a flush; registered
====================== ========= ===================================================================

Ring flush
~~~~~~~~~~

A reset of either the engine or the link domain flushes all six rings through ``flush_handshake``, the FIFO's four-phase sequence with the engine side leading. While it runs ``ring_room`` is low, and the link side behaves as the ring interface gives for ``flushing``. The rings and each slot reader take their own copy of the engine-domain reset (Engine, Boundary registers and reset), so the flush starts as the engine's reset input rises and the handshake lasts two cycles longer.

When the engine side sees a flush begin, it drops every pending entry and pack and marks each ring whose segment was open as cut. A cut ring drops its segment's later tokens and its end mark, and its next entry is the start of a new segment. A start that arrives during the flush is kept and written after it. The framer closes a cut segment with an abort frame.

A purge runs the same flush without a reset. The engine side registers ``purge`` and asks ``flush_handshake`` for one flush at its rise, after any flush already under way, because a start taken during that flush would otherwise survive. While ``purge`` stays high every start that arrives is cut at once, so its segment's tokens and end are dropped and nothing reaches a ring until ``purge`` falls. The framer closes those segments with abort frames. Control holds ``purge`` high for a whole SDRAM-domain abort, so slots facing a full ring with the link disabled get their turns and end their segments.

Each side also takes the other side's reset through a three-stage ``reset_sync`` inside ``flush_handshake``, with asynchronous assertion. It clears only ``ring_room`` on the engine side and ``frame_ready`` on the link side, so the rings refuse from the moment the far reset asserts. The pointers and the segment cut still take the flush levels, because the cut is formed in several engine-side registers that must agree on the cycle. The link side can therefore still read a ring for up to three link edges after an engine reset asserts, the last in the flush's first cycle, and for four when the bits of the flush level arrive apart (``skew_rings_fast_link``). The strict ring sweep ``rings_phases_strict`` checks for this and is listed as a known failure.

A link-domain reset alone never stalls the engine. Open segments decode on with their tokens dropped, and the rings come back empty within ``14 Te + 10 Tl`` (about 220 ns) of the reset's release.

Resources
~~~~~~~~~

``synth_ecp5 -nowidelut`` of one ``slot_reader`` alone gives 364 LUT4, 27 CCU2C, 225 FF and one EBR (``runs/engine-io-ooc.md``, run 5 at d144b40), and of one ``output_rings`` 986 LUT4, 144 CCU2C, 877 FF, 4 EBR and 53 DPR16X4 at c1dc34b (``runs/link-rings-ooc.md``). Counting two LUTs for each carry cell, a reader takes 418 LUTs, so the 24 readers with their FIFOs take about 10,030 LUTs against the plan's 10,800.
