Python model
------------

The model in ``model/`` is the executable form of the codestream format, in the Python 3.11 standard library only, with a raw writer that makes well-coded streams breaking one rule at a time and ``link.py`` for the link's frames and rules.

``decode(data, profiles=SHIPPING)`` checks the image in codestream order and stops at the first image error, so ``error_mask`` then holds exactly one bit. ``profiles`` is ``SHIPPING`` (profile 0) or ``UPGRADE`` (profiles 0 and 1). Otherwise every segment is decoded in table order, and the mask is the union of the segment codes. A segment's ``turns`` counts the initial-state turn, every symbol turn (LZ77 length and distance turns included), every copy turn and the turn that raised an error, so a segment of ``T`` tokens with ``c`` copies and no error reports ``1 + T + 2c`` turns.

``encode`` cuts each group plane into bands of whole block rows of at most ``max_segment_tokens`` (1,024 by default, 4,096 in the small committed cases) and sorts the table largest first, deterministically for any number of workers.

``python3 -m model`` takes the commands ``decode CODESTREAM --out FILE`` (the expected-token file, ``--workers N`` in parallel, ``--upgrade`` for profile 1), ``encode SPEC.json OUT``, ``gen-cases --out DIR [--large]``, ``check-manifest DIR`` (exit 1 on a mismatch or a missing file), ``tables`` and ``case-load``.

``make cases`` runs ``gen-cases --out build/cases --large`` and then ``check-manifest build/cases --manifest tests/cases/manifest.json --large``, which recomputes every SHA-256 and fails on a mismatch, a missing file or no file checked. ``MODEL_WORKERS`` (default 6) sets the processes used for the rate cases.

Files
~~~~~

The expected-token file is line-based, with every number in lower-case hexadecimal without a prefix, so a testbench reads it with ``$fscanf`` and ``%h``:

.. code-block:: text

   image <error> <error_mask> <segment_count>
   segment <index> <gx> <gy> <plane> <first_row> <rows> <columns> <result> <code> <token_count> <turns>
   <token>
   ...

``error_mask`` has four digits and each token five (value in bits 17:0, kind in bits 19:18). ``rows`` and ``columns`` are counts, not counts minus one. Segments follow in table order, each followed by exactly ``token_count`` token lines, and an image with an image error has no segment lines.

``tables`` writes one line per table port write, ``write <select> <address> <data>`` in hexadecimal.

Case set
~~~~~~~~

``tests/cases/manifest.json`` fixes the set: per case its name, purpose, parameters, seed, whether it is committed and the builds whose decoder gives its expected tokens, and per codestream its size, SHA-256, expected-token file and its SHA-256, token count, turns, image error, error mask and bits per token. ``cases.list`` (shipping image) and ``upgrade.list`` (upgrade image) give the codestreams in sequence order. Each corrupted codestream is followed by the same good image (``follower``), which must decode correctly.

The worst-case set has high-entropy groups, long LZ77 copies (one of 16,383 values), every cluster in use and images of 24 and 35 groups, and the corrupted set breaks every header field, section rule, table rule and segment-level check. The profile-1 cases were fixed before the upgrade image's RTL, with 40 clusters, the header limits and ``profile1_refused``, which the shipping image must refuse.

``make cases`` makes the rate cases into ``build/cases``, with their sizes and tokens in the manifest:

================ ====================================================== ============
Rate case        Contents                                               Bits a token
================ ====================================================== ============
rate_even        2048x2048, 2 planes, every group alike                 1.957
rate_skewed      8 images of 768x512, 3 planes, 4 of 24 groups hold     1.751
                 90.2 to 90.4% of tokens
rate_lz77        2048x2048, 61% of values copied                        1.870
rate_dense       2048x2048, 3 planes                                    4.425
rate_alternating 2240x2240 and 792x792, 3 planes, in the order 8.16,    4.425
                 1.02, 8.16, 1.02 MB
rate_sparse      20 images of 1376x1008 and 1248x880, 3 all-zero        0.572
                 planes, added after the RTL
rate_mixed       5 images of 768x512, 3 planes, a quarter dense, added  1.903
                 after the RTL
rate_small       64 images of 768x512, 3 sparse planes, added after the 0.942
                 RTL
================ ====================================================== ============

``rate_sparse`` alternates its two image sizes, and its group planes are 256 tokens (full), 192 (right edge), 224 (bottom edge) and 168 (corner group). The profile-1 rate cases (``profile1_rate_even``, ``_skewed``, ``_lz77``, ``_sparse``, ``_small`` and ``_dense``) have the same parameters under other seeds, with their tokens and link load in ``runs/cases-profile1-eea81dc.md``. ``small_p1`` (``sim/top/make_small_upgrade.py``, in ``sim-full-upgrade``) is 32 profile-1 images of 24 groups coded with all 40 clusters, of 18,432 to about 19,100 tokens, added after the RTL. ``hybrid_uint_split`` refuses values of 2^18 or more, and streams with such values come from the raw writer.
