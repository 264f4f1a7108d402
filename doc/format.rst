Codestream format
=================

The card decodes a profile of the JPEG XL entropy coder: rANS with alias tables, clustered contexts, hybrid-uint values and LZ77 copies. The Python model in ``model/`` is the executable form of this note, and any difference between the two is a bug.

All multi-byte fields are little-endian. Bit streams are read least significant bit first within each byte, and bytes in increasing address order. ``ceil4(x)`` rounds up to a multiple of 4.

Image model
-----------

An image is ``W`` x ``H`` pixels in ``P`` planes. It is divided into groups of 128x128 pixels, so there are ``GX = ceil(W/128)`` group columns and ``GY = ceil(H/128)`` group rows. A group holds 8x8 blocks. The group at ``(gx, gy)`` has ``min(16, ceil((W - 128 gx)/8))`` block columns and ``min(16, ceil((H - 128 gy)/8))`` block rows.

Each plane of a group is coded as one or more segments. A segment is a band of whole block rows of one plane of one group, with its own rANS stream, context state and LZ77 window, so it decodes alone and the card schedules it alone.

Every block is coded as a nonzero-count token followed by coefficient tokens in zigzag order, as in JPEG XL's AC coefficient coding. The tokens carry unsigned 18-bit values. Sign mapping, dequantization and the DC path belong to the reconstruction chip.

Codestream layout
-----------------

=========== ==================== ========
Offset      Part                 Size
=========== ==================== ========
0           image header         32 bytes
32          entropy-code section ``E`` bytes, padded with zero bytes to ``ceil4(E)``
32+ceil4(E) segment table        ``S`` entries of 12 bytes
D0          segment bitstreams   each padded with zero bytes to a multiple of 4
=========== ==================== ========

``D0 = 32 + ceil4(E) + 12 S``. The codestream length ``L`` is at most 8,388,608 bytes (8 MiB).

Image header
~~~~~~~~~~~~

====== ==== ======================= ============
Offset Size Field                   Valid values
====== ==== ======================= ============
0      4    magic                   ``0x534E4144`` (bytes ``D A N S``)
4      4    codestream length ``L`` ``D0 + 4`` to 8,388,608
8      2    width ``W``             1 to 16,384
10     2    height ``H``            1 to 16,384
12     1    planes ``P``            1 to 3
13     1    profile                 0 (shipping image); 0 or 1 (upgrade image)
14     1    clusters ``N``          1 to 36 (profile 0); 1 to 40 (profile 1)
15     1    flags                   bit 0: LZ77 enabled; bits 7:1 zero
16     4    entropy section ``E``   1 to 8,192
20     4    segment count ``S``     1 to 65,535
24     8    reserved                zero
====== ==== ======================= ============

A header that breaks any of these gives ``BAD_MAGIC`` (magic only) or ``BAD_HEADER``. The shipping image rejects profile 1 with ``BAD_HEADER``.

Entropy-code section
~~~~~~~~~~~~~~~~~~~~

The section is one bit stream of ``E`` bytes, read in this order. Reading past its end gives ``SECTION_OVERRUN``, and bits left over at its end are ignored.

1. LZ77 settings, present only when the LZ77 flag is set: ``min_symbol`` (6 bits, 1 to 63) and the length configuration (a hybrid-uint configuration, 11 bits, see below).
2. The cluster map: one 6-bit cluster index for each of the ``C`` contexts, in context order (``C = 143 P + 1`` in profile 0 and ``157 P + 2`` in profile 1). An index of ``N`` or more gives ``BAD_CONTEXT_MAP``.
3. For each cluster ``c`` from 0 to ``N - 1``: its hybrid-uint configuration (11 bits) and then its distribution.

A hybrid-uint configuration is ``split_exponent`` (5 bits), ``msb_in_token`` (3 bits) and ``lsb_in_token`` (3 bits). It must satisfy ``split_exponent <= 17`` and ``msb_in_token + lsb_in_token <= split_exponent``, otherwise ``BAD_HYBRID_CONFIG``.

A distribution starts with a 2-bit kind:

==== ========= ========
Kind Name      Coding
==== ========= ========
0    single    6-bit symbol ``s``; ``freq[s] = 512``
1    flat      6-bit ``n - 1``; each of the ``n`` symbols gets ``512 // n``, and the first ``512 % n`` symbols get one more
2    explicit  6-bit ``n - 1``, then for each of the ``n`` symbols a 4-bit length ``B``: ``B = 0`` gives frequency 0, ``1 <= B <= 10`` gives ``(1 << (B-1)) + bits(B-1)``
3    (invalid) ``BAD_DISTRIBUTION``
==== ========= ========

Symbols at or above ``n`` have frequency 0. An explicit distribution with ``B > 10``, a frequency above 512 or a sum other than 512 gives ``BAD_DISTRIBUTION``. The alphabet is at most 64 symbols and the precision 9 bits.

Segment table
~~~~~~~~~~~~~

====== ==== ========
Offset Size Field
====== ==== ========
0      4    offset of the segment's bytes from the codestream start
4      4    size in bytes
8      1    group column ``gx``
9      1    group row ``gy``
10     1    plane (bits 1:0); bits 7:2 zero
11     1    first block row (bits 3:0), block rows minus one (bits 7:4)
====== ==== ========

The table must satisfy every rule below, otherwise the image gives ``BAD_SEGMENT_TABLE`` and no segment of it is decoded.

- The first offset is ``D0``, and each following offset is the previous offset plus ``ceil4`` of the previous size. The last segment ends, padded, exactly at ``L``. Segments are therefore contiguous, 4-byte aligned and inside the codestream.
- Every size is at least 4 (the initial rANS state) and at most 262,144.
- Sizes never increase along the table, because the card hands segments out in table order and largest first keeps slots busy.
- ``gx < GX``, ``gy < GY``, plane ``< P`` with bits 7:2 of its byte zero, and first row plus rows is at most the group's block rows.

The table is not checked for coverage, and the tokens of a missing or repeated segment are still produced.

Segment decoding
----------------

Bit reader
~~~~~~~~~~

A segment's ``size`` bytes form its bit stream. ``bits(n)`` returns the next ``n`` bits, the first bit read being the least significant. A turn that needs a bit beyond ``8 x size`` ends the segment with ``OVERRUN``, and the reader never looks at the next segment's bytes.

rANS
~~~~

The state ``x`` is 32 bits. It starts as ``bits(32)``. One symbol is read in a context's cluster ``c`` as:

.. code-block:: text

   slot   = x & 511
   entry  = alias[c][slot >> 3]
   pos    = slot & 7
   if pos < entry.cutoff:
       symbol, offset, freq = slot >> 3, pos, entry.freq_own
   else:
       symbol, offset, freq = entry.right, (entry.right_offset + pos) & 511, entry.freq_right
   x = freq * (x >> 9) + offset
   if x < 65536:
       x = (x << 16) | bits(16)

After the segment's last value the state must equal ``0x00130000`` (the group-end check), otherwise the segment ends with ``BAD_END_STATE``.

Alias table
~~~~~~~~~~~

Each cluster's table has 64 buckets of 8 slots, one 36-bit entry a bucket:

===== ===== ========
Bits  Width Field
===== ===== ========
2:0   3     ``cutoff``
8:3   6     ``right`` symbol
17:9  9     ``right_offset`` (modulo 512)
26:18 9     ``freq_own - 1`` (frequency of the bucket's own symbol; 0 when that frequency is 0)
35:27 9     ``freq_right - 1``
===== ===== ========

The table is built from the 64 frequencies (zero above the alphabet) exactly as follows, with two stacks that are filled in increasing index and popped from the top:

.. code-block:: text

   cutoff[i] = freq[i] for i in 0..63
   for i in 0..63:
       if cutoff[i] > 8: push(overfull, i)
       elif cutoff[i] < 8: push(underfull, i)
   while overfull not empty:
       u = pop(underfull); o = pop(overfull)
       cutoff[o] -= 8 - cutoff[u]
       right[u] = o
       right_offset[u] = cutoff[o]
       if cutoff[o] < 8: push(underfull, o)
       elif cutoff[o] > 8: push(overfull, o)
   for i in 0..63:
       if cutoff[i] == 8:
           cutoff[i] = 0; right[i] = i; right_offset[i] = 0
       else:
           right_offset[i] = (right_offset[i] - cutoff[i]) mod 512

A bucket that its own symbol fills is stored as cutoff 0 pointing at itself, which keeps ``cutoff`` in 3 bits. The 9-bit offset add is done modulo 512, and its true result always lies in ``[0, freq)``. ``freq_own`` of bucket ``i`` is ``freq[i]`` and ``freq_right`` is ``freq[right[i]]``.

Hybrid-uint values
~~~~~~~~~~~~~~~~~~

A symbol ``t`` becomes a value with its cluster's configuration (``e = split_exponent``, ``m = msb_in_token``, ``l = lsb_in_token``):

.. code-block:: text

   if t < (1 << e): value = t
   else:
       n     = e - (m + l) + ((t - (1 << e)) >> (m + l))
       low   = t & ((1 << l) - 1)
       high  = (1 << m) | ((t >> l) & ((1 << m) - 1))
       value = (((high << n) | bits(n)) << l) | low

If ``n > 17`` the segment ends with ``VALUE_RANGE`` before any extra bit is read, and a value of ``2^18`` or more also gives ``VALUE_RANGE``. A turn therefore reads at most 16 renormalization bits and 17 extra bits, 33 in all, renormalization first. Its checks come in this order: ``OVERRUN`` for the renormalization bits, ``VALUE_RANGE`` for ``n > 17``, ``OVERRUN`` for the extra bits, ``VALUE_RANGE`` for the value, and then the checks on the value's use below.

LZ77
~~~~

When the LZ77 flag is set, a symbol ``t >= min_symbol`` read in any context other than the distance context starts a copy instead of giving a value:

.. code-block:: text

   length   = 64 + hybrid_uint(t - min_symbol, length configuration)
   distance = 1 + value read in the distance context (see Contexts)

The distance context's symbol is always a plain value. The copy then gives ``length`` values, one a turn, each equal to the value ``distance`` places back in the segment's own value history, and it may overlap the values that it produces (distance 1 repeats the last value). A distance above 1,024 or above the number of values the segment has produced gives ``BAD_DISTANCE``. Each copied value takes the place of a decoded value in the context state below, so a copy may cross block boundaries. A copy that has values left when the segment's last block ends gives ``COPY_PAST_END``, raised by the turn whose value ends the last block, so that value is not emitted.

Contexts
~~~~~~~~

The blocks of a segment are visited in raster order within its band. For each block:

.. code-block:: text

   nz = next_value(nz_context)                  # nonzero-count token, kind 0
   if nz > 63: NZ_RANGE
   k = 1; left = nz; previous_zero = 0
   while left > 0:
       v = next_value(coefficient_context(k, left, previous_zero))   # kind 1
       if v != 0: left -= 1
       previous_zero = (v == 0)
       if k == 63 and left > 0: NZ_RANGE
       k += 1

``next_value`` is one decoded value or the next value of a copy in progress. A plane has ``Q`` contexts, 143 in profile 0 and 157 in profile 1, and those of plane ``p`` are numbered from ``Q p``:

- Nonzero-count context: ``Q p + bucket(pred)``, with ``bucket(x) = x`` for ``x < 8`` and ``8 + ((x - 8) >> 3)`` otherwise (0 to 14). ``pred`` is ``(above + left + 1) >> 1`` when both neighbors are in the segment, the one neighbor's count when only one is, and 32 for the first block. Neighbors are the blocks above and to the left within the same segment.
- In profile 1, a block with exactly one neighbor in the segment uses ``Q p + 143 + min(bucket(pred), 13)`` instead, because its prediction from one count has other statistics.
- Coefficient context: ``Q p + 15 + 16 kb(k) + 2 nb(left) + previous_zero``, where

  ===== ===== ===== ===== ====== ======= ======= ========
  kb    0     1     2     3      4       5       6       7
  k     1     2     3-4   5-7    8-12    13-20   21-35   36-63
  nb    0     1     2     3      4       5       6       7
  left  1     2     3     4-5    6-8     9-13    14-22   23-63
  ===== ===== ===== ===== ====== ======= ======= ========

- The distance context is ``C - 1`` in profile 0. Profile 1 has two: ``C - 2`` when the copy's length symbol was read in a nonzero-count context, and ``C - 1`` when it was read in a coefficient context.

Segment end and token limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A segment ends after its last block, after which the group-end check runs. It also ends at the first error. The value of the turn that raised an error is not emitted, and the values emitted before it stand. A segment of ``R`` block rows and ``K`` block columns emits at most ``64 R K`` tokens (16,384) and takes at most ``64 R K + 2 floor(64 R K / 64)`` turns, so every segment ends.

Error codes
-----------

==== ================= ========
Code Name              Meaning
==== ================= ========
0    NONE
1    BAD_MAGIC         header magic wrong
2    BAD_HEADER        header field out of range
3    BAD_CONTEXT_MAP   cluster index of ``N`` or more
4    BAD_DISTRIBUTION  invalid kind, length, frequency or sum
5    BAD_HYBRID_CONFIG hybrid-uint or LZ77 setting out of range
6    SECTION_OVERRUN   entropy-code section shorter than its content
7    BAD_SEGMENT_TABLE segment table breaks a rule
8    OVERRUN           segment needs more bytes than it has
9    VALUE_RANGE       value of 2^18 or more
10   NZ_RANGE          nonzero count above 63 or beyond the block
11   BAD_DISTANCE      LZ77 distance above 1,024 or before the segment start
12   COPY_PAST_END     LZ77 copy runs past the segment's last block
13   BAD_END_STATE     final rANS state is not ``0x00130000``
14   ABORTED           image aborted by the host or by a reset
15   TRUNCATED         codestream received is not the length its header gives
==== ================= ========

Codes 1 to 7 and 15 are image errors, after which no segment of the image is decoded. They are checked in codestream order, and the first one found is the image's only error: a codestream shorter than 32 bytes (``TRUNCATED``), the magic, the header fields, the length (``TRUNCATED`` when the bytes received differ from ``L``), the entropy-code section as it is read, and the segment table in table order. Codes 8 to 13 end one segment, and the image's other segments still decode. An image reports the codes of all its segments as a 16-bit mask.

Tokens
------

A token is 20 bits: the value in bits 17:0 and its kind in bits 19:18 (0 nonzero count, 1 coefficient; 2 and 3 are not used). A segment produces its tokens in decode order, followed by its result: 0 OK, 1 group-end state mismatch (``BAD_END_STATE``), 2 decode error (codes 8 to 12), 3 aborted. The link framing is given in the Link section of the interface specification.

Upgrade profile
---------------

Profile 1 is decoded by the upgrade image only. It raises the clusters and distributions per image by a tenth, from 36 to 40, and the contexts by a tenth, rounded up. For ``P`` planes that is ``ceil(1.1 (143 P + 1)) = 157 P + 2`` contexts: each plane gains 14 nonzero-count contexts and the image gains a second distance context (see Contexts). Every other rule is that of profile 0, and the upgrade image decodes a profile-0 codestream exactly as the shipping image does.

======= ======== =========== ======== ==================
Profile Clusters Contexts of Distance Contexts ``C`` for
        ``N``    a plane     contexts ``P`` = 1, 2, 3
======= ======== =========== ======== ==================
0       1 to 36  143         1        144, 287, 430
1       1 to 40  157         2        159, 316, 473
======= ======== =========== ======== ==================

A profile-1 section with LZ77 settings, 473 map entries and 40 explicit 64-symbol distributions is at most 36,895 bits (4,612 bytes), inside the 8,192 allowed for ``E``, and the alias entry and block layout are unchanged.
