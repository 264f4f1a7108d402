Engine I/O: slot readers
------------------------

Each engine holds six ``slot_reader`` instances, one per slot. A reader is a 512x36 ``dc_fifo``, whose write side is brought out in the SDRAM domain, and a 64-bit bit buffer made of a low word register and the FIFO's output register (the head). A 5-bit offset points at the next bit in the low word, and a funnel takes 33 bits into the register ``bits`` (first bit in bit 0). A consume of ``n`` bits (``consume``, ``consume_count`` 0 to 33) takes effect on the next edge. When it carries past the low word, the head is loaded into the low word, and when it passes the head too, the low word refills from the next head a cycle later. Bits past the segment's last byte are zero, and a word's valid-byte count is applied when it is loaded.

The reader's outputs are ``bits``, ``bits_ready`` (the next turn can take up to 33 bits), ``bits_left`` (7 bits, exact once ``last_in`` is high), ``last_in`` (the segment's last word is in the buffer), ``idle`` (no segment and nothing left to discard), ``flushed`` (a FIFO flush took words of the open segment) and ``flushing`` (the FIFO flushes). The low word's load tests only whether the consume carries past bit 32, which agrees with the byte count because every word but a segment's last holds four bytes. This relies on the SDRAM unit's fetch, and a malformed fetch word would lose data without a check.

Timing to the loop
~~~~~~~~~~~~~~~~~~

The loop's consume reaches the reader in the slot's stage 1 and takes effect at the end of that cycle. ``bits_ready``, ``bits_left`` and ``last_in`` show it from stage 2 and ``bits`` from stage 3, and the loop reads them in stages 2, 3 and 4. The window does not change between a cycle with ``bits_ready`` high and the next consume. ``bits_ready`` is high when ``last_in`` is high, when the low word holds a bit and the head belongs to the segment, or when the low word is empty and the head and a second word behind it belong to the segment. In the last case ``bits_left`` reads 64, and it is exact (at most 64) otherwise.

Segments
~~~~~~~~

``start`` opens a segment, and the reader takes nothing after a word with the last flag until the next ``start``. ``finish`` closes the segment and clears the buffer. After an early finish the reader discards words up to and including the next word with the last flag, also as they arrive, and ``idle`` stays low until then. A ``start`` during a discard is held until it ends, so a segment never starts on another segment's bytes. A consume in the cycle of a ``start`` or ``finish`` is ignored.

A FIFO flush (an SDRAM-domain or engine-domain reset) ends a discard. A flush while a segment is open, or a ``start`` while the FIFO still flushes or with ``start_cut`` high, sets ``flushed``. The reader then offers no bits, ``bits_ready`` stays low unless ``last_in`` was already high, and the loop ends the segment as aborted, with no discard at its finish. This relies on control sending no read request between an SDRAM-domain reset and its acknowledgement.
