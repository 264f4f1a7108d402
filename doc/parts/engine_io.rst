Engine I/O: slot readers
------------------------

Each engine holds six ``slot_reader`` instances, one per slot. A slot reader takes the fetch words of its slot from the SDRAM domain and presents the next 33 bits of the segment to the loop, which uses at most 33 bits a turn.

The reader is a 512x36 ``dc_fifo`` with its write side brought out in the SDRAM domain, and a 64-bit bit buffer made of a low word register and the FIFO's own output register (the head). Bits are never moved. A 5-bit offset ``s`` points at the next bit in the low word, and the funnel takes 33 bits of the window (head above low word) into the register ``bits``.

A consume of ``n`` bits takes effect on the next edge:

- If ``s + n`` stays inside the low word, only ``s`` moves.
- If it passes the low word, the head is loaded into the low word in the same edge and ``s`` becomes ``s + n - 32``. The FIFO then offers the next word as the head in the following cycle.
- If it passes the head too (``s = 31`` and ``n = 33``), both words are used up and the low word is empty. It refills from the new head in the next cycle.

An empty low word refills from the head whenever the head belongs to the segment, with no shifting, because every word but the last of a segment holds four bytes. A word's valid-byte count is applied when it is loaded. Once the segment's last word has left the FIFO the head reads as zero, and an emptied low word reads as zero because the funnel masks it with ``low_valid``, so bits past the segment's last byte are zero.

The segment flags are combined into a register ``open`` (active, not discarding, last word not taken, not cut), and a word of the FIFO belongs to the segment when the FIFO shows it and ``open`` is set. The FIFO's flush and valid flags are kept out of the paths into ``bits``, ``bits_left`` and the FIFO's read side. The low word's load tests only whether the consume carries past bit 32, not the low word's byte count, which agrees because every word but a segment's last holds four bytes. This relies on the SDRAM unit's fetch, and a malformed fetch word would lose data without a check.

================= ========= ========
Port              Direction Meaning
================= ========= ========
``write_*``       in, out   the ``dc_fifo`` write side in the SDRAM domain (fetch words, ``write_free`` 10 bits)
``clock``         in        engine clock
``reset``         in        engine-domain reset
``start``         in        pulse at assignment
``bits``          out       33 bits, first bit in bit 0, registered
``bits_ready``    out       the next turn can take up to 33 bits
``bits_left``     out       7 bits, exact once ``last_in`` is high
``last_in``       out       the segment's last word is in the buffer
``consume``       in        pulse from stage 6
``consume_count`` in        6 bits, 0 to 33
``finish``        in        pulse when the segment ends
``idle``          out       no segment and nothing left to discard
``flushed``       out       a FIFO flush took words of the open segment
================= ========= ========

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
