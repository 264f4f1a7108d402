Engine
------

An engine decodes six segments at once, one turn a cycle in a fixed rotation, so each slot has a turn every sixth cycle and retires at most one token a turn. ``engine_loop`` is the six-stage decode loop with the slot state, the neighbor counts and the six LZ77 windows, and ``engine_tables`` holds the double-buffered alias tables, cluster map and settings. ``engine`` adds the six slot readers (Engine I/O) and the output rings and frame mover (Output path), and registers every port of the engine domain at its edge.

The loop
~~~~~~~~

Slot ``s`` enters stage 1 on cycles ``6n + s`` and leaves stage 6 five cycles later, and its state travels down the six stage registers with its turn, so no per-slot state memory is needed.

Stage 1 forms the turn kind and context, stage 2 reads the cluster map and the window, stage 3 holds the alias words, stage 4 forms the alias entry and symbol, stage 5 multiplies (two MULT18X18D), forms every check as a flag and registers the turn's readiness as strobes, and stage 6 forms the new state, value, token and ring marks. A turn is idle (a slot without a segment), initial (start entry and ``x = bits[31:0]``), decode (one symbol), copy (one value from the window, no bits) or end (end entry, ``finish`` and the done beat). Initial and decode turns are taken on ``bits_ready`` and ``ring_room``, copy and end turns on ``ring_room``.

A turn that is not taken is a bubble. Nothing is committed before stage 6, so a bubble leaves the slot state as it was and the turn is tried again six cycles later. Every turn with a ring entry waits for ``ring_room``, and so do the rare length and distance turns.

Whether a turn is taken depends on ``bits_ready`` of the slot's reader (read in stage 2), ``ring_room`` of the slot's ring and ``flushed`` of the slot's reader (both read in stage 5). Stage 5 combines them with the turn kind and registers one strobe for each kind of taken turn (``start_load6``, ``start_short6``, ``decode_take6``, ``run_abort6`` and the like), which stage 6 uses directly. Every input is sampled in the cycle in which a stage 6 decision would sample it, so the loop runs cycle for cycle as one that decides in stage 6.

Tables and contexts
~~~~~~~~~~~~~~~~~~~

The cluster map is one 2048x9 block RAM addressed by ``{bank, plane, offset}``, into which the table write path folds each context number with the bank's profile bit. Block ``b`` of a bank's five alias blocks holds clusters ``8b`` to ``8b + 7``. Each slot has a 1024x18 LZ77 window, written in stage 6 and read by a copy turn's stage 1 at ``window_pointer - distance``, so a copy at distance 1 reads the value written by the turn before with no bypass. The first copy turn checks the distance, not the distance turn.

A table write on the engine port in cycle ``p`` is visible to a read of the alias tables and image settings in cycle ``p + 4``, of the cluster map in ``p + 5``, and of the cluster settings and LZ77 length layout in ``p + 6``. A decode turn's stage 1 must come at least five cycles after the bank's last write. Control's first assignment beat comes at least eight cycles after its last write, and the first decode turn at least eight cycles after that beat, so the first decode turn is at least 16 cycles after the last write, a margin of 11.

Segment start and end
~~~~~~~~~~~~~~~~~~~~~

An assignment reaches the loop two cycles after its beat for a free slot, and from a next register one cycle after the slot's ``free`` bit rises. An assignment that the loop takes sets the slot's busy bit and its start-pending bit, and sends ``start`` to its reader. The slot's next stage 1 makes the initial turn. The end turn writes the end entry, sends ``finish`` and queues the done beat. The slot is free again once the done beat has moved and the reader reports ``idle``. The loop's busy view of a slot, which ``slot_busy`` reports, is the busy bit ORed with ``!idle``.

The loop takes an assignment only for a slot whose bit in the register ``free`` is set. ``free`` is loaded every cycle with the next busy bits and the readers' ``idle`` flags, so its ``idle`` is a cycle old. That never opens a busy reader's slot, because ``idle`` falls only at ``start``, two cycles after the accept, whose busy bit closes ``free`` from the next cycle until the done beat moves.

The end turn's result is 0 with code 0 when ``x`` is ``0x00130000``, and 1 with code 13 otherwise, unless an error code was set: 3 for code 14 and 2 for codes 8 to 12. Done beats wait in a six-bit queue and leave lowest slot first, with their fields in registers beside ``done_valid``.

A decode turn's checks come in the format's order, then ``NZ_RANGE``, and a copy turn's as ``BAD_DISTANCE``, ``NZ_RANGE``, ``COPY_PAST_END``. The turn that raises one emits no token and consumes nothing, and the slot moves to its end turn with the code. ``OVERRUN`` is decided from ``bits_left`` once the reader's last word is in: the initial turn needs 32 bits, a decode turn 16 for renormalization and ``n`` more. When a reader reports ``flushed``, its slot's next turn ends the segment with result 3 and code 14 (``ABORTED``) without waiting for bits. A slot in its initial turn first writes the start entry, so the link sees the segment open and close.

Boundary registers and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every engine-domain port is registered at the engine's edge.

- The assignment enters a two-entry register slice, and ``assign_ready`` is a register, high while its second entry is free. The held entry moves to its slot's next register (one per slot) once that is empty, and a third entry for one slot waits in the slice and drops ``assign_ready``. A register chosen a cycle ahead offers the loop the next entry of the lowest slot whose ``free`` bit is set, so no slot waits for a busy one.
- A next entry whose reader's FIFO flushes while it waits is marked cut and starts with ``start_cut``, because the flush cancelled its read.
- ``done_valid`` and the beat's fields are registers.
- ``slot_busy`` is a register, the loop's busy view ORed with the slots of the entries in the slice and the next registers. It rises two cycles after the assignment beat and falls two cycles after the done beat, once the reader is idle and no next entry waits.
- The table write port passes one register stage without a reset.

The engine-domain reset enters through one register and then one kept copy for each block (the slice and busy register, the loop, the tables, the output path and each of the six readers). The copies assert with the reset input and release two cycles after it, so ``assign_ready`` rises in the third cycle, three cycles after the domain reset with the top level's registered copy. The loop resets only the phase and slot number of its stage registers, and the table write path has no reset, because a write in flight across a reset goes to a bank that control reloads before its next use.

An engine uses 26 block RAMs (ten alias, one map, one settings, six windows, six fetch FIFOs, two output ring blocks) and two MULT18X18D.

Ring timing. The rings must count a turn's entries in ``ring_room`` within four cycles of the loop's write, because stage 5 of the slot's next turn reads it.

Throughput and verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop must take at least 0.99 of its turns on a dense segment without LZ77 while the output path is always ready and fetch always fed, so that four engines reach 340 M tokens/s with up to 3% of turns going to LZ77. ``make -C sim/engine rate`` measures it on ``dense_rows`` (96 segments of 1,024 tokens) and ``dense_bands`` (12 segments of 16,384 tokens) and fails below 0.99 tokens a turn (``+rate_floor=990``).

``make -C sim/engine test`` runs ``engine_loop_tb`` (the loop and its tables) and ``engine_tb`` (a whole engine) on stimulus from the model, covering every cluster count, hybrid-uint configuration, LZ77 distance limit and segment-level error and every committed case that passes the header and table checks, with resets of each domain in mid-traffic. Both check every token, entry and done beat, the table margin (failing with ``+late_write=1``) and that every turn that takes the reader's bits finds them unchanged, and two ``engine_tb`` runs hold ``ring_purge`` through an SDRAM reset's drain.
