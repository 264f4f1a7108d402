Python model
------------

The model in ``model/`` is the executable form of the codestream format. Its decoder gives the tokens, segment results and turn counts that the testbenches compare against, its encoder makes the codestreams of the case set, and a raw writer makes well-coded streams that break one rule at a time. It uses the Python 3.11 standard library only.

========================= ===============================================================
Module                    Contents
========================= ===============================================================
``model/format.py``       constants, error codes, bit reader and writer, hybrid-uint values, alias tables, contexts, header, entropy-code section, segment table, decoder
``model/writer.py``       rANS encoder, raw segment writer, codestream assembly and table patching
``model/encoder.py``      encoder policies: segments, LZ77 match search, clustering, configurations, frequencies
``model/codec.py``        public interface (the names that the format tests use)
``model/cases.py``        case set, manifest and its check
``model/synthetic.py``    seeded coefficient generator, made on demand for large images
``model/files.py``        expected-token file and table dump
``model/spec.py``         JSON description for ``encode``
``model/link.py``         link frames and their length, CRC-32 and CRC-8, credit line, framer, transmitter and receiver rules, message-level scenarios
========================= ===============================================================

Decoder
~~~~~~~

``decode(data, profiles=SHIPPING)`` checks the image in codestream order and stops at the first image error, so ``error_mask`` then holds exactly one bit. ``profiles`` is the set of accepted header profiles, ``SHIPPING`` (profile 0) or ``UPGRADE`` (profiles 0 and 1). Otherwise every segment is decoded in table order, and the mask is the union of the segment codes. A segment's ``turns`` counts the turn that loads the initial state, every symbol turn (LZ77 length and distance turns included), every copy turn and the turn that raised an error, but not the group-end check. A segment of ``T`` tokens with ``c`` copies and no error therefore reports ``1 + T + 2c`` turns.

The decoder is written for speed, not as a transcript of the note, and the format tests and round trips are its independent checks.

Encoder policies
~~~~~~~~~~~~~~~~

``encode(image, clusters=None, lz77=False, max_segment_tokens=1024, seed=0, workers=1, profile=0)`` makes a codestream from a ``CoefficientImage``. ``clusters`` defaults to the profile's limit, 36 or 40. Every step is deterministic, so an image and its options always give the same bytes, with any number of workers.

- Segments. Each group plane is cut into bands of whole block rows, adding rows while the band's token count stays at or below ``max_segment_tokens``. A row above the limit is a segment of its own. The segment table is sorted largest first, as the format requires, with ties in the order plane, group row, group column, first row.
- LZ77 (when enabled). A greedy search on each segment's values tries the four most recent earlier positions with the same next four values, within 1,024 values back, and takes the longest match of at least 64 values, the nearest on a tie. A match may overlap its own output and may end at the segment's last value.
- Clustering. Context histograms are taken with a provisional configuration (split exponent 4, one msb, no lsb, copy lengths counted as symbols above 48), and empty contexts go to cluster 0. The rest are clustered farthest first (the heaviest context first, or one drawn from ``seed`` when it is nonzero) with the entropy increase of a merge as the distance, then every context is reassigned to its cheapest cluster twice. Empty clusters are dropped, so the header's ``N`` can be below the option.
- Configurations. Each cluster takes the cheapest of 50 hybrid-uint configurations (split exponent 0 to 5 with up to 3 msb and 3 lsb, and the direct configuration with split exponent 6) by estimated entropy plus extra bits plus 6 bits a used symbol. Every token of a value must be 63 or less. With LZ77, value tokens stay at or below 48, ``min_symbol`` is one above the highest value token, and the length configuration is the cheapest whose highest length token fits above ``min_symbol``.
- Frequencies. Each used symbol starts at ``max(1, floor(512 count / total))``, and spare or excess units go one at a time to the symbol that gains most or loses least. One used symbol gives the single kind, and the flat kind is used when its coded size plus 10 header bits is no larger than the explicit table's.

The options ``cluster_map``, ``configs`` and ``copy_finder`` replace the clustering, the configurations and the match search, and the case set uses them to place copies and configurations by hand. The 1,024-token default comes from the engine rate budget of the specification. The small committed cases keep ``max_segment_tokens=4096`` explicitly, so their bytes did not change with the default.

Command line
~~~~~~~~~~~~

==================================================== =========================================================
Command                                              Result
==================================================== =========================================================
``python3 -m model decode CODESTREAM --out FILE``    expected-token file (``--workers N`` decodes segments in parallel, ``--upgrade`` accepts profile 1)
``python3 -m model encode SPEC.json OUT``            codestream from a JSON description
``python3 -m model gen-cases --out DIR [--large]``   case set, ``manifest.json``, ``cases.list`` and ``README`` in ``DIR``
``python3 -m model check-manifest DIR``              recomputes every SHA-256 and exits with 1 on a mismatch or a missing file
``python3 -m model tables CODESTREAM --out FILE``    table-port writes of the image's tables (``--upgrade`` accepts profile 1)
``python3 -m model case-load DIR CASE...``           tokens, clusters and link words of generated cases
==================================================== =========================================================

``check-manifest`` takes ``--manifest FILE`` to check against another manifest and ``--large`` to include the rate cases, and fails when it checks no file. ``make cases`` runs:

.. code-block:: text

   python3 -m model gen-cases --out build/cases --large
   python3 -m model check-manifest build/cases --manifest tests/cases/manifest.json --large

The environment variable ``MODEL_WORKERS`` (default 6) sets the processes used for the rate cases.

Expected-token file
~~~~~~~~~~~~~~~~~~~

The file is line-based, and every number is lower-case hexadecimal without a prefix, so that a SystemVerilog testbench reads it with ``$fscanf`` and ``%h``. One image is:

.. code-block:: text

   image <error> <error_mask> <segment_count>
   segment <index> <gx> <gy> <plane> <first_row> <rows> <columns> <result> <code> <token_count> <turns>
   <token>
   ...

``error_mask`` has four digits and each token five (value in bits 17:0, kind in bits 19:18). ``rows`` and ``columns`` are counts, not counts minus one. Segments follow in table order, each followed by exactly ``token_count`` token lines, and an image with an image error has no segment lines. The file of each codestream holds one image.

Table dump
~~~~~~~~~~

``tables`` writes one line per write of the table port: ``write <select> <address> <data>``, in hexadecimal, with the select and address coding of the unit interfaces. The image settings word (select 3, address 0) comes first, then the cluster map (select 1), the cluster settings (select 2) and the alias entries (select 0, address ``64 x cluster + bucket``). The length configuration in the image settings word is packed like a cluster settings word (split exponent in its bits 4:0, msb in 7:5, lsb in 10:8), and the link image number is ``--image-number`` (default 0).

JSON description
~~~~~~~~~~~~~~~~

``encode`` takes either generated coefficients or a raw stream.

.. code-block:: text

   {"width": 200, "height": 100, "planes": 2,
    "fill": {"seed": 5, "density": 0.3, "decay": 0.96, "mean": 1.5, "big": 0.0, "repeat": 0.0},
    "blocks": {"0,0,0,0,0": [63 values]},
    "options": {"clusters": 8, "lz77": true, "max_segment_tokens": 4096, "seed": 0}}

``fill`` describes the generator: position ``i`` of a block is nonzero with probability ``density x decay^i``, a nonzero value is 1 plus a geometric variable of mean ``mean``, a fraction ``big`` is uniform over 18 bits, and a fraction ``repeat`` of the blocks repeats the previous block. ``blocks`` overwrites single blocks, keyed by plane, group row, group column, block row and block column. A raw stream replaces ``fill`` with ``"raw": {"configs": [[e, m, l], ...], "cluster_map": [...], "lz77": {"min_symbol": 24, "length_config": [1, 0, 0]}, "freqs": [...], "segments": [...]}``. Each segment has ``gx``, ``gy``, ``plane``, ``first_row``, ``rows``, ``end_state`` and ``actions``, a list of ``["value", v]``, ``["copy", length, distance]`` and ``["symbol", s, nbits, bits]``. Values and copies follow the decoder's contexts, including values that the decoder will refuse. Frequencies not given are quantized from the symbols used. A profile-1 codestream is made with ``"profile": 1`` in ``options`` or in ``raw``.

Case set
~~~~~~~~

``tests/cases/manifest.json`` fixes the set: per case the name, purpose, parameters, seed, total size, whether it is committed and the builds whose decoder gives its expected tokens (``builds``), and per codestream its size, SHA-256, expected-token file and its SHA-256, token count, turns, image error, error mask and bits per token (8 x bytes / tokens). ``cases.list`` (shipping image) and ``upgrade.list`` (upgrade image) give, one line per codestream in sequence order, the case, the index, the codestream file, the expected-token file and the size. A case with several codestreams is a sequence and must be sent in order. Each corrupted codestream is followed by the same good image (``follower``, 32x32 pixels), which must decode correctly. Of the profile-0 cases only ``bad_header`` is the shipping image's alone, since its profile-byte edit is a well-formed profile-1 header to the upgrade image.

================== ============================================================== =================================
Case               Contents                                                       Outcome
================== ============================================================== =================================
basic              64x64 in 3 planes                                              good
high_entropy       full blocks of uniform values below 64 (one flat 64-symbol     good
                   table) and of uniform 18-bit values
lz77_copies        one copy of 16,383 values at distance 1, copies at distance    good
                   1,024 across blocks, overlapping copies, encoder's own search
all_clusters       36 clusters, each in use                                       good
groups_24          768x512, 24 groups                                             good
groups_35          805x595, 35 groups, edge groups of 5 block columns and 11 rows good
value_extremes     every token of ten configurations, split exponent 0 to 17,     good
                   values up to 2^18 - 1
distributions      flat 64 (every bucket full), 32 x 16, powers of two, 449 and   good
                   63 ones, 505 and 7, flat 63, flat 5, single symbol
single_symbol      empty blocks in 2 planes, 4-byte segments                      good
segment_alignment  segment sizes at every remainder modulo 4                      good
dense_split        a dense plane in segments of at most 1,024 tokens              good
slots_busy         24 segments of 512 tokens (62 to 66 bytes) over 6 groups       good
back_to_back       128 segments of one block row                                  good
flip_header        4 bit flips in the header                                      image errors
flip_section       4 bit flips in the entropy-code section                        as decoded
flip_table         4 bit flips in the segment table                               as decoded
flip_data          4 bit flips in segment data                                    as decoded
truncated          cut at 20 bytes, in the section, table and data, one byte      TRUNCATED
                   short, and 4 bytes too long
bad_table          offset gap, size 0, size 3, size increase, gx and gy out of    BAD_SEGMENT_TABLE
                   range, plane 1 of 1, plane byte 4, rows past the group, end
                   before ``L``
bad_header         each header field out of range                                 BAD_MAGIC, BAD_HEADER
bad_section        each section error                                             codes 3 to 6
overrun            last segment 1, 2, 3 and 5 bytes short, first segment halved   OVERRUN
value_range        a token with 18 extra bits, a value of 2^18 + 1                VALUE_RANGE
nz_range           count of 64, count beyond the block                            NZ_RANGE
distance           distance 41 after 40 values, distance 1,025                    BAD_DISTANCE
copy_past_end      copy of 200 and of 64 + 2^17 near the end                      COPY_PAST_END
end_state          final states 0x00130001 and 0xFFFFFFFF                         BAD_END_STATE
short_segments     size 0 at offset ``L``, last segment of 4 padded bytes sized   BAD_SEGMENT_TABLE
                   1, 2 and 3, every other table rule kept
================== ============================================================== =================================

The profile-1 cases were fixed before the upgrade image's RTL. Their tokens are the upgrade image's, except for ``profile1_refused``. Each malformed profile-1 image is followed by a good profile-1 image of 32x32 pixels in 3 planes.

===================== ======================================================= ===================
Case                  Contents                                                Outcome
===================== ======================================================= ===================
profile1_all_clusters 40 clusters, each read, every table 64 symbols (flat    good
                      or explicit), 128x128 in 3 planes, 12 segments
profile1_high_entropy uniform values below 64 in planes 0 and 2 and uniform   good
                      18-bit values in plane 1
profile1_lz77         copies of 5,000 and 10,284 values at distance 1,024,    good
                      the first starting at a nonzero count and the second
                      at a coefficient; encoder's own search on 3 planes
profile1_groups_24    768x512 in 3 planes, 24 groups                          good
profile1_groups_35    805x595 in 2 planes, 35 groups                          good
profile1_contexts     256x256 in 3 planes with LZ77, 449 of the 473 contexts  good
                      read (the other 24 can never be), each context's
                      cluster its number modulo 40
profile1_bad_header   41 and 0 clusters, profile 2, profile 0 with 40         BAD_HEADER,
                      clusters, 4 planes, map index 40 in context 472, 474    BAD_CONTEXT_MAP,
                      and 472 map entries, a profile-1 section read as        BAD_HYBRID_CONFIG
                      profile 0 and a profile-0 section read as profile 1
profile1_refused      two good profile-1 images, each followed by the         BAD_HEADER on the
                      profile-0 follower                                      shipping image
===================== ======================================================= ===================

The committed cases total about 2.8 MB, of which the profile-1 cases are about 1.8 MB. The rate cases are made by ``make cases`` into ``build/cases``, and the manifest keeps their parameters, hashes and bits per token.

================ ======================================= ========== ========== ===============
Rate case        Contents                                Bytes      Tokens     Bits a token
================ ======================================= ========== ========== ===============
rate_even        2048x2048, 2 planes, every group alike  1,853,892  7,580,041  1.957
rate_skewed      8 images of 768x512, 3 planes, 4 of 24  381,028    1,741,308  1.751
                 groups hold 90.2 to 90.4% of tokens
rate_lz77        2048x2048, 61% of values copied         955,704    4,087,756  1.870
rate_dense       2048x2048, 3 planes                     6,818,224  12,327,444 4.425
rate_alternating 2240x2240 and 792x792, 3 planes, in     18,354,300 33,180,573 4.425
                 the order 8.16, 1.02, 8.16, 1.02 MB
rate_sparse      20 images of 1376x1008 and 1248x880, 3  83,280     1,164,960  0.572
                 all-zero planes, added after the RTL
rate_mixed       5 images of 768x512, 3 planes, a        395,688    1,663,438  1.903
                 quarter dense, added after the RTL
rate_small       64 images of 768x512, 3 sparse planes,  149,440    1,268,843  0.942
                 added after the RTL
================ ======================================= ========== ========== ===============

``rate_sparse`` alternates its two image sizes, and its group planes are 256 tokens (full), 192 (right edge), 224 (bottom edge) and 168 (the corner group of 12 by 14 blocks). A quarter of the group planes of ``rate_mixed`` are dense at about 2 bits a token, as in ``rate_even``, and the rest are all-zero. Each ``rate_small`` image has 24 groups of sparse blocks and 25 to 36 clusters.

The profile-1 rate cases (``profile1_rate_even``, ``_skewed``, ``_lz77``, ``_sparse``, ``_small`` and ``_dense``) have the same parameters as the shipping ones under other seeds, and their tokens are the upgrade image's. Their sizes are in the manifest and their tokens and link load in the profile-1 case run record (``runs/cases-profile1-eea81dc.md``).

``hybrid_uint_split`` refuses values of 2^18 or more. Streams with such values are made by the raw writer, which splits without the limit.
