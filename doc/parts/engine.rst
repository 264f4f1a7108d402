Engine
------

An engine decodes six segments at once, one turn a cycle in a fixed rotation, so each slot has a turn every sixth cycle and retires at most one token a turn. It is built from four parts:

- ``engine_loop``, the six-stage decode loop with the slot state, the neighbor counts and the six LZ77 windows.
- ``engine_tables``, the double-buffered alias tables, cluster map, cluster settings and image settings, written by the control unit's table port.
- ``slot_reader``, one per slot, with the slot's fetch FIFO and bit buffer (see the engine I/O part).
- ``output_rings``, the six per-slot rings towards the link (see the engine I/O part).

``engine`` wires them together and registers every port of the engine domain at its edge (see Boundary registers and reset). ``engine_multiply`` holds one MULT18X18D of the loop.

The loop
~~~~~~~~

Slot ``s`` enters stage 1 on cycles ``6n + s`` and leaves stage 6 five cycles later, one cycle before its next stage 1, so no per-slot state memory is needed. The slot state travels down the six stage registers with its turn, and stage 6 writes the next turn's copy straight into the stage 1 register. Work that a later turn needs is formed once and carried, and no turn reads another slot's state.

======= =================================================================================================
Stage   Work
======= =================================================================================================
1       turn kind, context from the position, remaining count, previous-zero bit and neighbor counts;
        cluster map address; LZ77 window read address
2       cluster from the map block RAM; alias and settings read addresses; block select; window word
        from the six windows; reader ``bits_ready``; count above the next block from LUT RAM
3       alias words held beside their blocks, all but the turn's block cleared; settings layout; copy
        test of the bucket's own symbol; zero and size tests of the window word; reader ``bits_left``
        and ``last_in``
4       alias entry (OR of ten words), cutoff compare, symbol, frequency and offset; copy test of the
        right symbol; token and layout of the chosen symbol; overrun limits; reader ``bits``
5       ``frequency * (x >> 9) + offset`` with two MULT18X18D, whose input registers end stage 4;
        extra bit count ``n`` and every check
        on it as a flag; extra-bit field and its place in the value, high and low parts; next
        position, block and row; distance and end-state tests; renormalization test; turn
        readiness from ``bits_ready``, ``ring_room`` and ``flushed``, registered as one strobe per
        kind of taken turn
6       new ``x``; value; error code from the flags in the format's order;
        state update selected by the strobes, token, ring marks, consume and finish, window and
        neighbor-count writes
======= =================================================================================================

The count above the next block is read in stage 2 of every turn and kept in the slot state, so stage 1 reads no memory. Every check on the extra bit count and on the value is a registered flag out of stage 5, and stage 6 forms the error code for both renormalization cases and lets the renormalization test pick one. Only the phase, the code, the token and the consume wait for the error, because the other fields that a failing turn changes are never used again.

The renormalization test is formed in stage 5 beside the step adder, not from the sum. The step ``x' = frequency * (x >> 9) + offset`` never exceeds 32 bits, so it is below 2^16 exactly when the high product is zero, the low product is below 2^16 and adding the offset to the low product's low half does not carry. ``renorm`` is then a register in stage 6, so the value, the consume count and the new ``x`` wait for no zero test. The testbenches compare it with the zero test of the registered step on every cycle, and without the carry term every ``engine_loop_tb`` run fails.

Turns
~~~~~

============ ==================================================================== ====================================
Turn         Work                                                                 Taken when
============ ==================================================================== ====================================
idle         a slot without a segment; stage 6 starts an assigned segment         never a turn of its own
initial      start entry to the ring; ``x = bits[31:0]``; consume 32               ``bits_ready`` and ``ring_room``
decode       one symbol: a value, a copy length or a distance                      ``bits_ready`` and ``ring_room``
copy         one value from the window, no bits                                   ``ring_room``
end          end entry to the ring, ``finish`` to the reader, done beat queued     ``ring_room``
============ ==================================================================== ====================================

A turn that is not taken is a bubble. Nothing is committed before stage 6, so a bubble leaves the slot state as it was and the turn is tried again six cycles later. Stages 1 to 5 work on every turn whether or not it will be taken.

Every turn with a ring entry waits for ``ring_room``, and so do the rare length and distance turns, which keeps the test simple. An assignment is picked up by the slot's next stage 1.

Readiness
~~~~~~~~~

Whether a turn is taken depends on three inputs, each read once per turn:

- ``bits_ready`` of the slot's reader, read in stage 2 and carried to stage 5;
- ``ring_room`` of the slot's ring, read in stage 5;
- ``flushed`` of the slot's reader, read in stage 5.

Stage 5 combines them with the turn kind and registers the result as strobes, one for each kind of taken turn, that stage 6 uses directly:

================== =================================================================
Strobe             Set for
================== =================================================================
``start_mark6``    an initial turn that writes its start entry
``start_load6``    an initial turn that loads the state and consumes 32 bits
``start_short6``   an initial turn that ends on fewer than 32 bits (``OVERRUN``)
``start_abort6``   an initial turn on a flushed FIFO
``run_abort6``     a decode or copy turn on a flushed FIFO
``run_take6``      a decode or copy turn that is taken
``decode_take6``   a decode turn that is taken
``copy_take6``     a copy turn that is taken
``value_take6``    a taken turn that produces a value
``distance_take6`` a taken distance turn
``length_take6``   a taken copy-length turn
``final_take6``    an end turn that is taken
================== =================================================================

The strobes are registers, so no readiness logic sits between ``state6`` and ``state1``, where about 150 bits of the next state are selected. Every input is sampled in the cycle in which a stage 6 decision would sample it, so the loop runs cycle for cycle as one that decides in stage 6.

A decision a whole turn ahead cannot be made, because ``bits_ready`` for a turn is known only from stage 2 of that turn (the reader applies the previous consume in the slot's stage 1) and ``ring_room`` counts the previous turn's entries only from stage 5.

Slot state
~~~~~~~~~~

================== ===== ====================================================================
Field              Bits  Use
================== ===== ====================================================================
``phase``          2     idle, running, end
``x``              32    rANS state
``column``         4     block column within the segment's band
``row``            4     block row within the band
``coefficient``    1     the next value is a coefficient, not a nonzero count
``position``       6     ``k``
``remaining``      6     nonzero coefficients still to come
``previous_zero``  1
``left_count``     6     nonzero count of the block to the left
``above_count``    6     nonzero count above the next block, read one turn ahead
``distance_next``  1     the next symbol is a distance
``length_pending`` 1     ``copy_left`` still lacks the 64
``copy_left``      19    values left in the copy, the current one included
``distance``       10    distance minus one
``distance_far``   1     distance above 1,024
``distance_check`` 1     the next copy turn checks the distance
``produced``       11    values produced, saturating at 1,024
``window_pointer`` 10    next window address
``code``           4     error code for the end turn
================== ===== ====================================================================

Static fields of the segment (bank, tag, plane, rows, columns and the start-entry fields) sit in six-entry registers written at the assignment and read with the stage's slot number.

Contexts and the cluster map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The map is one 2048x9 block RAM addressed by ``{bank, plane, offset}``. A nonzero-count context is stored at ``offset = bucket(pred)`` (0 to 14) and a coefficient context at ``offset = {1, kb, nb, previous_zero}``, which is the format's context plus 113. The distance context ``143 P`` is stored at plane ``P``, offset 0. With this layout stage 1 concatenates its fields and needs no adder. The table write path folds each context number into this layout and registers the address before the write (see Table writes).

In the upgrade build the engine keeps a profile bit per bank beside the image settings, and a profile-1 bank uses two more groups of the same layout. A nonzero-count context of a block with exactly one neighbor in the segment is stored at ``offset = {0001, min(bucket(pred), 13)}`` (16 to 29), and the second distance context ``157 P + 1``, for a copy whose length was read in a coefficient context, at plane ``P``, offset 1. Stage 1 takes the context kind from the slot's ``coefficient`` bit, which a length turn leaves unchanged. The write path folds a profile-1 context number with the plane size 157 and the map write's profile bit. The fold of the upgrade build chooses the plane base first and subtracts once, while the shipping build keeps its own fold.

``pred`` comes from ``left_count`` and ``above_count``. A row of nonzero counts per slot lives in a 128x6 LUT RAM. Stage 6 writes the count of a block at its nonzero-count turn, and stage 2 of every turn reads the count above the block after the current one, which stage 6 copies into ``above_count`` only when the turn is taken. A band one block wide reads the count that the same turn writes, so stage 6 forwards the value in that case.

Alias tables and settings
~~~~~~~~~~~~~~~~~~~~~~~~~

The alias tables are ten 512x36 block RAMs, five a bank, and a block holds clusters ``8b`` to ``8b + 7`` of its bank at ``64 x (cluster mod 8) + bucket``. All ten are read in stage 2 at the same address. Each word is held in a register beside its block through stage 3, cleared there unless its block is the turn's (``{bank, cluster / 8}``), and stage 4 takes the OR of the ten words. The 360 registers an engine keep a 10-to-1 multiplexer and the block RAM's 4.3 ns output delay out of one stage.

The cluster settings (``split_exponent``, ``msb_in_token``, ``lsb_in_token``) are stored as the layout record below, in one 128-entry block RAM indexed by ``{bank, cluster}``. The write port forms the record over two extra cycles. The image settings of each bank are registers, and each bank's LZ77 length layout is formed from them in two register stages.

Table writes
~~~~~~~~~~~~

A table write passes the engine's boundary register and then two registers in ``engine_tables``. The second is copied for each memory group (cluster map, alias tables, settings, image settings), placed beside that group's memories and kept apart (``keep``), so the wire from the control unit ends at a flip-flop. The map's context folding runs from the map's own copy, and the alias block enables are decoded into the alias copy.

======================== ============================================ ===============================
Memory                   Stored at the clock edge that ends cycle      Visible to a read in cycle
======================== ============================================ ===============================
alias tables             ``p + 3``                                      ``p + 4``
image settings           ``p + 3``                                      ``p + 4``
cluster map              ``p + 4``                                      ``p + 5``
cluster settings         ``p + 5``                                      ``p + 6``
LZ77 length layout       ``p + 5``                                      ``p + 6``
======================== ============================================ ===============================

Here ``p`` is the cycle of the write on the engine port. A decode turn reads the map in stage 1, the settings in stage 2 and the length layout in stage 3, so its stage 1 must come at least five cycles after the bank's last write.

The control unit gives much more. Its last write is on the port at the latest when the builder leaves its drain state, the bank turns ready three cycles later, and the assignment's five steps put the earliest assignment beat eight cycles after the last write. The first decode turn comes at least eight cycles after the assignment beat and the start entry, which reads the link image, one cycle before it. The first read of a freshly loaded bank is therefore at least 15 cycles after its last write, and the first decode turn at least 16, a margin of 11 cycles.

Hybrid-uint values
~~~~~~~~~~~~~~~~~~

A token ``t`` at or above ``2^e`` exists only for ``e`` up to 5, because ``t`` is below 64. Since ``2^e`` is a multiple of ``2^s`` with ``s = m + l``, ``(t - 2^e) >> s`` equals ``(t >> s) - 2^(e-s)``, and the format's extra bit count becomes

.. code-block:: text

   n = (t >> s) + K,   K = (e - s) - 2^(e - s)

The value's leading one is at bit ``n + s``. The layout record (35 bits) holds ``s``, ``K``, ``K + l``, ``K + s``, ``m``, ``l``, a mask for the test ``t < 2^e`` and a flag for ``e > 5``. Stage 5 finds ``n`` and ``n + s`` with one shift and two adds side by side, and every check becomes a compare with a constant, or with a limit that stage 4 formed from ``bits_left``:

================================= ==============================================
Check                             Test in stage 5
================================= ==============================================
``n > 17`` (``VALUE_RANGE``)       ``n > 17``
value at or above 2^18             ``n + s > 17``
distance above 1,024               ``n + s > 9``
nonzero count above 63             ``n + s > 5``
extra bits past the end            ``t >> s > bits_left - K`` (less 16 more after renormalization)
================================= ==============================================

Stage 5 also places the reader's bits for both cases (``bits[16:0] << l`` and ``bits[32:16] << l``) and marks the ``n`` bit positions from ``l``, so stage 6 forms the value as ``(high << (n + l)) | low | (bits & place)`` with the renormalization bit choosing the bits.

LZ77 windows
~~~~~~~~~~~~

Each slot has a 1024x18 block RAM. Stage 6 writes every value that a turn produces at ``window_pointer``, and stage 1 of a copy turn reads ``window_pointer - distance``, so a copy at distance 1 reads the value written by the turn before with no bypass. All six windows share the read address, and stage 2 keeps the word of its own slot. Stage 6 writes one slot's window while stage 1 reads another's, so the windows carry ``no_rw_check`` (a read that meets the write is never used). The table memories carry it too, because the table port writes only a bank that no slot of the engine holds, which keeps Yosys's collision compare out of stage 2.

The first copy turn checks the distance, not the distance turn, which moves a subtract and a compare out of stage 6. The distance turn emits no value, so the tokens, result and code are those of the format.

Segment start and end
~~~~~~~~~~~~~~~~~~~~~

An assignment that the loop takes sets the slot's busy bit and its start-pending bit, and sends ``start`` to its reader. The slot's next stage 1 sees the pending start and makes the initial turn, which clears it when taken. The end turn writes the end entry, sends ``finish`` and queues the done beat. The slot is free again once the done beat has moved and the reader reports ``idle``. The loop's busy view of a slot, which ``slot_busy`` reports, is the busy bit ORed with ``!idle``.

The loop takes an assignment only for a slot whose bit in the register ``free`` is set. ``free`` is loaded every cycle with the next value of the busy bits (with that cycle's accept and done beat applied) and the readers' ``idle`` flags of the same cycle, so no path runs from a reader through the port and back into the loop within one cycle. The ``idle`` flag it holds is therefore one cycle old. This can never open a slot whose reader is busy:

- A reader's ``idle`` falls only at its ``start``, which is registered from the accept, so it falls two cycles after the accept. The accept sets the slot's next busy bit in its own cycle, and ``free`` is low from the next cycle on.
- The busy bit stays set until the slot's done beat moves, which comes after the end turn and the reader's ``finish``, well over two cycles after the accept.

So an old ``idle`` that is still high is only ever seen while the busy bit already holds the slot, and an old ``idle`` that is still low keeps a free slot closed for one more cycle. That cycle is lost only when the reader becomes idle after the done beat has moved, at the end of a discard.

The end turn's result is 0 with code 0 when ``x`` is ``0x00130000``, and 1 with code 13 otherwise, unless an error code was set: 3 for code 14 and 2 for codes 8 to 12. Done beats wait in a six-bit queue and leave lowest slot first. A beat's slot, bank, tag, result and code are loaded into registers together with ``done_valid`` and held until the beat moves.

Boundary registers and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every engine-domain port is registered at the engine's edge, because the control unit sits far from the engines on the die:

- The assignment enters a two-entry register slice. ``assign_ready`` is a register, high while the slice's second entry is free, so the slice takes a beat every cycle while the loop keeps up. The first entry goes to the loop once its slot is free. An assignment for a busy slot waits in the slice, and a second beat behind it then drops ``assign_ready``.
- The slice and the loop each decide whether the first entry moves, from the loop's ``free`` register and the entry's slot. The slice uses a one-hot copy of the slot, which keeps synthesis from merging the two selects, so the slice's enables and the loop's accept each start at registers one hop away.
- ``done_valid`` and the beat's fields are registers. ``done_ready`` reaches 13 registers (``done_valid``, the busy bits and the queue bits) through two LUT levels.
- ``slot_busy`` is a register. It is the loop's busy view ORed with the slots of the entries in the slice, so it rises two cycles after the assignment beat and falls two cycles after the done beat, once the reader is idle.
- The table write port passes one register stage without a reset, followed by two more in the tables (see Table writes).

The engine-domain reset enters through one register and then one kept copy for each block: the slice and the busy register, the loop, the tables, the rings and each of the six readers. The copies assert with the reset input and release two cycles after it, so ``assign_ready`` rises in the third cycle, three cycles after the domain reset with the top level's registered copy. The fetch FIFOs and the rings start their flush handshakes from the copies, and a longer reset only lengthens the handshake.

The loop resets only the phase and slot number of its six stage registers, so the other 750 state registers carry no reset. The table write path has no reset either. A write in flight across a reset goes to a bank that control reloads before its next use.

Errors
~~~~~~

A decode turn's checks come in the format's order (codestream format, Hybrid-uint values), then ``NZ_RANGE``. A copy turn's come as ``BAD_DISTANCE``, ``NZ_RANGE``, ``COPY_PAST_END``. The turn that raises one emits no token and consumes nothing, the slot moves to its end turn with the code, and the reader drops the rest of the segment at ``finish``.

``OVERRUN`` is only possible once the reader's last word is in, and it is then decided from ``bits_left``: the initial turn needs 32 bits, a decode turn 16 for renormalization and ``n`` more.

When a reader reports ``flushed`` (an SDRAM-domain reset emptied its FIFO), its slot's next turn ends the segment with result 3 and code 14 (``ABORTED``), without waiting for bits. A slot in its initial turn first writes the start entry, so the link sees the segment open and close.

Hazards
~~~~~~~

======================================= ==============================================================
Hazard                                  How it is resolved
======================================= ==============================================================
next turn needs this turn's state       the state rides the stage ring; stage 6 writes stage 1 directly
next context needs this turn's value    only the zero test, the count and ``n`` flags feed the state;
                                        stage 1 forms the context from registers
copy at distance 1                      window written in stage 6, read in the next cycle's stage 1
distance 1,024                          reads the word the turn is about to overwrite, before the write
count above in a one-column band        stage 6 forwards the value it writes
bubble after a block end                the next-block count is committed only with a taken turn
reader bits after a consume             consume is registered; ``bits_ready`` read two cycles after
                                        it, ``bits`` two cycles after that
readiness formed in stage 5             every input is sampled in the same cycle as for a stage 6
                                        decision; the testbenches check each turn that takes bits
                                        against the reader's outputs in stage 6
flush after the ``bits_ready`` sample   the turn completes on its sampled bits; the next turn ends
                                        the segment as aborted
window read meets a write               different slots; ``no_rw_check``
slot assigned while its reader is busy  ``free`` holds the next busy bits; an ``idle`` flag one cycle old
                                        is high only while busy holds the slot (Segment start and end)
table write during decode               the port writes only a bank that no slot of the engine holds
table write then first decode           a decode turn's stage 1 must come five cycles after the
                                        bank's last write on the engine port; control's first one
                                        comes at least 16 cycles after it (see Table writes)
======================================= ==============================================================

Memories and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ====== ===================================================
Memory                      Blocks Organization
=========================== ====== ===================================================
alias tables                10     two banks of five 512x36
cluster map                 1      2048x9, two banks of four planes of 256 offsets
cluster settings            1      128 layout records of 35 bits
LZ77 windows                6      1024x18, one per slot
fetch FIFOs                 6      512x36, one per slot (engine I/O part)
output rings                2      one 512x72 (engine I/O part)
neighbor counts             LUT    128x6 LUT RAM
segment fields              LUT    six-entry LUT RAMs
=========================== ====== ===================================================

An engine uses 26 block RAMs, four fewer than the plan's 30, and four engines use 104. The multiply uses two MULT18X18D per engine: ``frequency`` is 10 bits (1 to 512), ``x >> 9`` is split into 18 and 5 bits, and the offset, below 512, fills the nine zero bits under the high product so the sum needs one adder.

``engine_multiply`` instantiates the MULT18X18D with its A and B input registers, because Yosys does not move fabric registers into the DSP and the route into it costs about 1.4 ns of stage 5. Simulation without ``SYNTHESIS`` uses a registered ``a * b``. The multiplier's pipeline register is not used, because nextpnr times the multiplier as unregistered when only that register is on.

Resources
~~~~~~~~~

One engine alone packs into 7,139 LUT4 sites (8% of the device), 5,232 flip-flops, 85 LUT RAM write ports, 28 block RAMs and 2 multipliers, against the plan's 8,400 LUTs an engine (out-of-context engine run record, 9835161).

Throughput
~~~~~~~~~~

The loop must take at least 0.99 of its turns on a dense segment without LZ77 while the link side is always ready and fetch always fed, so that four engines reach 340 M tokens/s with up to 3% of turns going to LZ77. A cost of three or four turns per segment (0.3% to 0.4% of a 1,024-token segment) is within this.

``make -C sim/engine rate`` measures it with ``engine_tb`` on two images from the model's encoder, fully dense with wide values (about 10 bits a token), no LZ77 and 36 clusters: ``dense_rows`` (96 segments of one block row, 1,024 tokens each) and ``dense_bands`` (12 segments of 16 block rows, 16,384 tokens each).

Fetch, done and assignment are always ready, and the rings are read at the full link rate. Each image is run twice, with fetch words going in from the assignment on as in the design, and with ``+prefetch=1`` standing behind the slot's previous segment. The testbench counts every stage 6 turn from the first cycle in which all six slots hold segments until the last segment is assigned, by what it did or waited for. The run fails below 0.99 tokens a turn (``+rate_floor=990``), and it was seen to fail with the link read at 20% and a gap of 100 cycles after each frame.

The tokens per turn and the turns by cause are in the engine rate run record. No turn within a segment is lost, so the loss is the hand-over between segments, at least three turns (the end turn, one idle turn and the initial turn). The idle turn cannot be saved while the next assignment waits for the done beat, because the done beat, the assignment and the start take at least seven cycles. The rest is the wait for the first fetch words, which only a control unit that fetched a slot's next segment ahead could save.

Ports
~~~~~

All ports of ``engine`` are in the engine domain unless the table says otherwise.

====================== ===== ======= ======== ================================================
Port                   Dir   Width   Domain   Use
====================== ===== ======= ======== ================================================
``clock``              in    1                90 MHz
``reset``              in    1                engine-domain reset
``table_write``        in    1                this engine's write strobe
``table_bank``         in    1
``table_select``       in    2                0 alias, 1 map, 2 cluster settings, 3 image
``table_address``      in    12
``table_data``         in    36
``assign_valid``       in    1
``assign_ready``       out   1                the register slice can take a beat; a register
``assign_slot``        in    3
``assign_bank``        in    1
``assign_tag``         in    3
``assign_segment``     in    16
``assign_gx``          in    7
``assign_gy``          in    7
``assign_plane``       in    2
``assign_first_row``   in    4
``assign_rows``        in    4                block rows minus one
``assign_columns``     in    4                block columns minus one
``slot_busy``          out   6                a register, see Boundary registers and reset
``done_valid``         out   1                the beat and its fields are registers
``done_ready``         in    1
``done_slot``          out   3
``done_bank``          out   1
``done_tag``           out   3
``done_result``        out   2                0 OK, 1 end state, 2 error, 3 aborted
``done_code``          out   4                the format's error code
``ring_purge``         in    1                purge of the output rings, from control (Engine I/O, Ring flush)
``sdram_clock``        in    1       sdram    fetch FIFO write side
``sdram_reset``        in    1       sdram
``slot_write_valid``   in    6       sdram    one per slot
``slot_write_ready``   out   6       sdram
``slot_write_data``    in    6 x 36  sdram    fetch words, slot ``s`` in ``[s]``
``slot_write_free``    out   6 x 10  sdram    free words per FIFO
``link_clock``         in    1       link     ring read side
``link_reset``         in    1       link
``frame_ready``        out   6       link
``ring_level``         out   6 x 7   link     entries of each ring's oldest finished frame, 0 to 30
``flushing``           out   6       link
``read_enable``        in    1       link
``read_slot``          in    3       link
``read_data``          out   72      link     valid in the cycle after ``read_enable``
====================== ===== ======= ======== ================================================

Inside the engine the loop drives the readers and the rings with the signals of the unit interfaces, with the timing given below.

Verification
~~~~~~~~~~~~

``make -C sim/engine test`` runs two self-checking Verilator testbenches on the same stimulus, which ``sim/engine/engine_cases.py`` writes from codestreams, with the model's decoder giving the table writes, segment bytes, tokens, results and codes. It takes five codestreams of its own and every committed case whose image passes the header and table checks. Its own codestreams cover:

- all 36 clusters on three planes, each context's cluster chosen at random, with eight configurations from ``e = 0`` to ``e = 17`` and values up to ``2^18 - 1``;
- LZ77 copies at distance 1 (one copy of 16,383 values), 3 (overlapping, across block ends) and 1,024, and runs of zero blocks;
- one segment for each segment-level error: ``OVERRUN`` at five cut points, ``VALUE_RANGE`` for ``n > 17`` and for ``2^18``, ``NZ_RANGE`` for a count of 64 and at ``k = 63``, ``BAD_DISTANCE`` before the segment start and above 1,024, ``COPY_PAST_END`` and ``BAD_END_STATE``;
- two images through the model's encoder, one with LZ77.

``engine_loop_tb`` drives the loop and its tables with a reader model whose bits trail its buffer by a cycle, with random fetch gaps, ring room and done readiness. Two runs flush one slot's FIFO and two flush all six. ``engine_tb`` drives a whole engine, with fetch words at 100 MHz and the rings read at 150 MHz in the framer's way. Both testbenches check every token, every start and end entry and every done beat against the model, and both fail on a stimulus with one token or one result changed. The eight ``engine_tb`` runs cover:

- slow and fast fetch and link sides;
- an SDRAM-domain reset in mid-traffic, twice;
- assignment beats back to back and, in one run, 30% of them addressed to a slot that still runs a segment, so the beat waits in the slice and ``assign_ready`` falls;
- an engine-domain reset in mid-traffic, after which the lost segments are assigned again and their tables written again from the first cycle after the reset;
- a link-domain reset in mid-traffic, after which the segments whose start entry came in before the flush are dropped on the link side and every later one must arrive whole.

At an SDRAM-domain reset the testbench acts as control does. It withdraws an assignment beat still on offer, feeds no words until every slot is idle again, and assigns nothing before then. With assignments queued behind busy slots, the reset also waits for a cycle in which no beat waits in the slice. Control never addresses a busy slot, and a beat waiting there when the reset cancels its words starts only after the flush has ended, so the reader never reports ``flushed`` and the slot waits for its words without end. The run reports the cycle at which the reset went in, and it fails if the reset never did.

``engine_tb`` also asserts the table margin of the hazards table: a decode or copy turn's stage 1 at least five cycles after the last table write to its bank at the engine port, and a segment's first one at least eight cycles after its assignment beat, and it reports the least margin seen. A second check counts each bank's writes in flight, from the engine port to the edge that stores them (for the image settings, in the length layout two cycles later), and fails when a decode or copy turn in stages 1 to 3, or an initial turn's start entry in stage 6, reads a bank with a write in flight, or a count is left at the end. With ``+late_write=1`` both checks fail on the next turn. With the alias copies delayed by 16 more cycles in a copy of the RTL, the in-flight check fails at the first loaded bank. The check counts from the port, so it cannot see a deeper write path. It also fails if ``assign_ready`` or ``done_valid`` is high while the reset input is.

Both testbenches check the readiness samples. Every turn that takes the reader's bits (``start_load6``, ``start_short6``, ``decode_take6``) must find the reader's ``bits_ready`` still high and its ``bits`` equal to the loop's sample in stage 6, unless the reader reports ``flushed`` in the next cycle, and the run fails if no turn was checked. With ``bits_ready`` read one stage early, all seven ``engine_loop_tb`` runs and four of the eight ``engine_tb`` runs fail on this check, nine of the eleven on it alone.

Reader and ring timing
~~~~~~~~~~~~~~~~~~~~~~

``consume``, ``consume_count``, ``finish`` and ``start`` come from registers, so the reader sees a consume in the cycle after stage 6, which is the slot's stage 1. Each reader has its own ``consume_count`` register, written only on its slot's turns. The rings must count a turn's entries in ``ring_room`` within four cycles of the loop's write, because stage 5 of the slot's next turn reads it.
