# Testbench descriptions, as the documents gave them at 4551104

The verification notes and the unit parts of the specification described each testbench in detail until the hand-off cut after 4551104, which left a summary of each in the documents. The sections below are the earlier text unchanged. Their figures are those of the runs that each names.

## verification.rst, Tests

```rst
Tests
~~~~~

A test is chosen with ``+test=NAME``. ``+select=CASE,CASE`` limits a case list and ``+cases=DIR`` points at another case folder.

======================== ========================================================================================
Test                     What it checks
======================== ========================================================================================
``smoke``                two small images end to end, also on the netlist
``cases``                every codestream of ``tests/cases/cases.list`` in order, bit for bit, with host stalls,
                         then every status log entry; this holds each worst-case case and each corrupted case
                         followed by its good image; at the end ``SEGMENT_ERRORS`` against the model's segments
                         with result 1 or 2, the image, word, time-out, refusal and reply counters, the three
                         link counters (below), ``NEXT_IMAGE``, ``FREE_SPACE`` (the whole 32 MiB), ``CONTROL``,
                         ``PORT_STATUS`` (only bit 0) and ``VERSION`` bits 23:16
``cases_good``           the good cases only
``cases_corrupted``      the corrupted cases and their followers only
``slots_busy``           the 24-segment, segment-alignment, back-to-back and dense-split cases twice, with the
                         receiver freeing a frame only every 400 ns on average, so every ring and slot meets
                         back-pressure; the engines' busy flags must show all 24 slots busy at once
``link_errors``          12 frames with a flipped bit while credits flow; dropped credit messages; credits
                         stopped for 15 us, which must cause a retrain; then ``TOKENS_SENT`` equal to the tokens
                         received, ``FRAMES_RESENT`` to the frames that the receiver dropped or took as copies,
                         and ``RETRAINS`` to its sync words less the first; a link reset alone in mid-traffic,
                         after which the next images must decode exactly and the receiver must adopt a new epoch
``host_protocol``        register write and reads between image packets; a host that stops inside a packet (the
                         packet times out after 1 ms, the log shows aborted with the time-out bit, the next image
                         decodes); a host that stops between packets and starts the next image; an abort behind
                         the last data packet (no effect); an abort inside an image; two stray words
                         (``BAD_WORDS`` reads 2); a protected write without the key (``PORT_STATUS`` bit 3,
                         ``PROTECTED_REFUSED`` reads 1, ``CONTROL`` unchanged); ``PACKET_TIMEOUTS`` 1,
                         ``IMAGES_ABORTED`` 3 and ``IMAGES_STARTED``
``ring_full``            link disabled, images sent until one is refused (the record table holds 64); register
                         reads and an abort still get through; after the link is enabled every kept image decodes
``resets``               engine reset in mid-burst and during a table load; images stored while the engine domain
                         is in reset, so a segment is assigned as soon as the scheduler may; SDRAM, link and bridge
                         resets alone in mid-traffic; a register read queued during the bridge reset, so a word
                         waits in the first cycle after it; each followed by images that must decode exactly and
                         show done in the log before the next round, with the cycles from each reset's end to its
                         first transfer printed
``sdram_reset_long``     one round of ``resets`` with the SDRAM-domain reset held for 1 ms through ``CONTROL``,
                         ten times the part's ``tRAS`` maximum; a row must be open when the reset comes, no bank
                         may stay open for more than 100 us at any time (checked every SDRAM cycle, beside the
                         model's check at PRECHARGE), and the later images must decode exactly
``sdram_reset_link_off`` with the link disabled, ``slots_busy`` and ``lz77_copies`` sent until a slot waits
                         on a full ring, then an SDRAM-domain reset through ``CONTROL``; the SDRAM side must be
                         ready again within 1 ms with the link still off, every cut image must show aborted,
                         and ``basic`` and ``groups_24`` must decode once the link is enabled
``profile_rejected``     ``profile1_refused`` on the shipping build, whose profile-1 images must fail with
                         ``BAD_HEADER`` and whose profile-0 followers must decode
``retire_window``        for the link, engine and SDRAM domains in turn: the receiver holds its acknowledgements
                         while five ``value_extremes`` images and ``single_symbol`` decode, which is 17 frames
                         against a credit window of 16, so some images are whole at the receiver and at least
                         one is not; every image must show opened, not done, with all 24 slots idle; then the
                         domain is reset, the hold ends, and each of the six must show aborted (state 6, or done
                         with bit 14); ``groups_24`` and ``basic`` then decode exactly
``flash``                erase and program in the golden region refused (``FLASH_COMMAND`` bit 1, ``PORT_STATUS``
                         bit 4, ``FLASH_REFUSED``) with nothing reaching the flash; erase, program and read back in
                         the upgrade slot; a golden-region read
``rate``                 full-length runs of the rate cases in full 256-word packets without host stalls; output
                         rate from the receiver's tokens between the first and the last (``+min_tokens=340``);
                         input rate of every codestream after the first, from the time the host's words of that
                         codestream took while the card decodes the one before (``+min_bytes=90``, ``+copies=N``
                         sends the list N times)
======================== ========================================================================================

``run_tests.sh`` counts a test as passed when the simulation exits normally and prints ``PASS tb_top NAME``. A test listed in ``sim/top/known_failures.txt`` with its reason must fail, and the run fails when a listed test passes, so the list is kept exact. Each run uses ``+verilator+seed+7``.

``rate_sparse``, ``rate_mixed`` and ``rate_small`` were added to the generated set after the RTL, for rows 21 and 22 of the design review. The manifest marks them ``added_after_rtl`` and lists them after the original set, which did not change. Their link load is derived in the rate case link load run record of f786a56. ``rate_small`` is aimed at the table builder. Its images are above the bound that the control section's Table builder derives, but their sections have not been compared with the one that bound assumes.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Each check of the top-level testbench has a switch that feeds it a bad input, and the run must then fail. The messages seen are in the verification history record.

======================================================== ==================================================
Run                                                      Bad input
======================================================== ==================================================
``smoke +plant``                                         first expected token of the first image changed
``smoke +fault=unreceived``                              the first segment that the receiver finishes is
                                                         lost
``cases +select=end_state,basic +fault=segment_errors``  one segment error more expected
``cases +select=end_state,basic +fault=register``        one token more expected in ``TOKENS_SENT``
``retire_window +fault=no_hold``                         acknowledgements not held
``retire_window +fault=no_reset``                        the domain reset left out
``sdram_reset_long +fault=idle_reset``                   reset only after the images have finished
``rate +select=rate_even +cases=build/cases +stall=10``  engine clock stopped 10 ms into the run, which the
                                                         rate watchdog must report as a hang
======================================================== ==================================================
```

## verification.rst, First cycle after reset

```rst
First cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~

At the top level the first access after an engine reset comes about 5,700 cycles after the release, and after an SDRAM reset about 20,000, so the first cycle can't be reached from the pins. Every crossing port is therefore tested at unit level (``sim/first_cycle``), through the owning unit where it adds logic at the port and otherwise through the primitive with the instance's parameters.

Each test holds one domain's reset, the other's, or both, at a random point of random traffic, releases them as the top level's synchronizers do, and offers a transfer on the released side in the first cycle after, while the other side keeps offering. Every test checks:

- nothing moves while the logic behind the port is in reset, and nothing moves in the first cycle after, unless the specification allows it;
- a ``dc_fifo`` write side and a ``handshake`` source take nothing from the moment the far side's reset asserts, and a word taken before it is lost only to the flush or, in the handshake, only when it was in flight;
- a transfer offered in the first cycle is either taken and delivered intact exactly once, or held off with ready low until the port is usable again;
- the port is usable again within the specification's bound, and words that a reset may drop are the only ones missing.

A read-side (destination) reset alone asserts at a point of the write (source) period that moves by 7/20 of the period from one such reset to the next, with a word offered then and, mostly, room in the FIFO or no word in flight. Each crossing runs at its own clocks with two phase offsets, and at a ratio near 3:1 either way. The dual-clock FIFO also runs at 100 and 99.87 MHz, so that the phase drifts through every value. The credit line runs at the link clock only, with the far chip's clock 200 ppm either side, and the SDRAM unit at 100 MHz only, because the SDRAM model's pin timing is built around it.

Every ``dc_fifo`` port below refuses from the moment a reset of either side asserts until its flush ends, and a ``handshake`` source takes nothing in its own reset or from the moment a destination reset asserts (Clock crossings). The table gives what each port adds to that.

==================================== ============== ================================================== ================================
Port                                 Domains        First cycle after a reset                          Runs
==================================== ============== ================================================== ================================
image data (``image_write_*``)       bridge, SDRAM  the ring takes no host data before the memory      ``image*`` (``dc_fifo`` 34 x
                                                    abort is acknowledged                              512), ``sdram*``
image start after SDRAM loss         SDRAM, bridge  image starts refused while ``PORT_STATUS`` bit 0   ``host_prompt_start``
                                                    is low
SDRAM events (``sdram_event_*``)     SDRAM, bridge  the log takes each event once, and an aborted      ``sdram_events*`` (36 x 512),
                                                    entry stays aborted                                ``sdram*``, ``host*``
control events (``status_*``)        engine, bridge no event offered in reset or the first cycle       ``control_events*`` (36 x 512),
                                                    after; the log takes each event once               ``control*``, ``host*``
complete images (``complete_*``)     SDRAM, engine  no image sent during either abort; control drops   ``complete*`` (64 x 16),
                                                    images that arrive while its abort request is high ``control*``, ``sdram*``
control reader words                 SDRAM, engine  no word later than three cycles after the engine   ``fetch*`` (36 x 512),
                                                    abort is seen                                      ``control*``, ``sdram*``
slot fetch words (``slot_write_*``)  SDRAM, engine  a ``start`` while the FIFO flushes, or a flush     ``fetch*``, ``reader*``
                                                    under an open segment, shows ``flushed`` and no
                                                    bits. The reader stays idle from an engine reset
                                                    until the next ``start``
read requests (``request_*``)        engine, SDRAM  no request before the engine abort handshake is    ``request*`` (64 x 16),
                                                    over                                               ``control*``, ``sdram*``
image release (``release_*``)        engine, SDRAM  a destination reset may lose the word in flight    ``release*`` (``handshake`` 25)
engine abort request, acknowledge    engine, SDRAM  request high from the first moment of an engine    ``control*``, ``sdram*``,
                                                    reset until the acknowledge is seen; acknowledge   ``abort_request``
                                                    only while the request is seen
memory abort request, acknowledge    SDRAM, engine  request high in SDRAM reset until acknowledged;    ``control*``, ``sdram*``
                                                    acknowledge low in engine reset and only after the
                                                    drain
output rings                         engine, link   ``ring_room``, ``frame_ready`` and ``ring_level``  ``rings*``
                                                    low and ``flushing`` high in reset and the first
                                                    cycle after; reads while flushing ignored; a start
                                                    mark that arrives during the flush kept
output rings, far reset              engine, link   no ``ring_room`` in a link reset and no            ``rings_far_resets``
                                                    ``frame_ready`` in an engine reset
output rings, strict                 engine, link   no read of a ring from the moment an engine reset  ``rings_phases_strict`` (known
                                                    asserts                                            failure)
counter snapshots                    SDRAM, engine, snapshot cleared in bridge reset; none taken in    ``ring_snapshot*``,
                                     link to bridge source reset, where the last one stays             ``control_snapshot*``,
                                                                                                       ``link_snapshot*``
memory ready, link enable, lights    SDRAM, engine, level only, two or three destination edges late,   ``memory_ready``,
                                     link, bridge   no reset in the synchronizer                       ``link_enable``,
                                                                                                       ``heartbeat_engine``,
                                                                                                       ``abort_request``
credit input                         pad, link      nothing decoded in reset or the first cycle after; ``credit*``
                                                    a message starts after twelve idle samples
acknowledged segments (``acked_*``)  link, engine   also refused in the first cycle after a link       ``acked*`` (4 x 16),
                                                    reset; beats that match no image are dropped       ``control*``
link reset level into control        link, engine   every image listed when the synchronized level     ``control*``
                                                    rises retires with bit 14
==================================== ============== ================================================== ================================

``rings_phases_strict`` is listed in ``sim/first_cycle/known_failures.txt``, because the link side still reads a ring for up to three link edges after an engine reset asserts, the last in the flush's first cycle (engine I/O part, Ring flush). At 072051f the set gave 89 passes and this one known failure. The ring runs hold ``purge`` low, so the purge is tested only by the output rings testbench and the top-level test ``sdram_reset_link_off``.

``make -C sim/first_cycle planted`` builds the tests on copies of ``rtl/`` with one fault each, as listed in ``sim/first_cycle/planted.py`` with the runs that must fail, and passes only when every listed run of every fault fails. It runs outside CI, because each fault needs its own build. At 4475d67 it catches 25 of 26 faults and fails on the known miss ``control_link_reset_unmarked`` (``link_touch`` held low). The control first-cycle test hands out no segment, so a link reset touches none of its images and ``control`` and ``control_slow_link`` pass with the fault. The top-level test ``retire_window`` fails on it (design review, row 36). ``sdram_send_in_engine_abort`` is caught by ``sdram_phase`` only while that run offers a complete image inside an engine abort, which it did not from 8244c7e to 75a7636. ``make -C sim/first_cycle planted-phases`` catches 5 of 5.

Every reset in the reader test's main sequence is followed by a start in the first cycle, which would hide a segment that outlives an engine reset. The test therefore ends with eight engine resets in mid-segment that no start follows, and the reader must show ``idle`` with no bits and no ``flushed`` until the next start.

Findings and limits
^^^^^^^^^^^^^^^^^^^

- The dual-clock FIFO can deliver words for up to three read cycles after a write-side reset asserts, before the flush level reaches the read side, and a destination reset of a handshake can lose the word in flight. The host port and the ring make such words harmless, and the SDRAM test queues the next image after that window.
- The control unit and the ring reset their registers on the first clock edge of a reset, so a ``request``, ``release``, ``status``, ``event`` or ``complete`` beat offered just before can still be high at that edge. The receivers refuse at once, so nothing moves, but the port alone does not meet the rule at that edge, and the tests check these outputs from the second edge.
- The output rings write a ring's waiting end ahead of its waiting start. The loop's six-cycle turns and ``ring_room`` keep an end a whole turn behind its start, so a start and its own end never both wait at the end of a flush, and the test's loop model keeps the same spacing.
- A ``start`` in the first engine cycle after either reset finds the fetch FIFO flushing and ends as ``flushed``, as specified. Control never assigns so early.
- A credit message that starts within about twelve link cycles of a release is not decoded, because the receiver first needs twelve idle samples.
- The SDRAM unit's complete port is tested with a copy of control's FIFO and a stand-in for control's discard, and the control test with a stand-in for the SDRAM side. Neither unit has run against the other at unit level.
- ``host_prompt_start`` starts the next image as soon as ``PORT_STATUS`` bit 0 is set. The other host runs wait 12 us after the SDRAM side returns.
- The host test sees an event only once the status log has taken it, and does not check the counters.
- The images of the control test fail their header check, so the acknowledged beats there match no image. Counting beats and ``link_core``'s side of the stream are left to the control and link testbenches. The ``acked*`` runs still build the FIFO 4 bits wide and check order modulo 16, while the instance is now 21 bits wide, so these runs no longer have the instance's exact parameters. The pointer and flush logic does not depend on the width.
- Reset sequencing itself (``reset_sync`` and the reset copies) is not tested here.
```

## link_tests.rst, Unit testbench

```rst
Unit testbench
~~~~~~~~~~~~~~

``make -C sim/link test`` runs ``sim/link/tb_link.sv`` under Verilator in fourteen settings: plain traffic, full ring rate, frame and credit bit errors, a credit stop long enough to retrain, credit pauses that fire the acknowledgement timeout, a link-domain reset in mid-traffic, ``acked_ready`` held low for 4,000 cycles, a ring flush with an open segment, a slow receiver, traffic in bursts with credit pauses that bring the slot stall, fence requests with and without faults, and all faults together. The testbench holds 24 ring models with the rings' timing and frame cuts, writing segments of 0 to 700 tokens, a line model with delay and bit errors, and a receiver model that keeps the link's receiver rules and sends grouped credit messages. It checks every segment's tokens, frame indexes, result and error code, and that every segment finished or was cut by a flush or reset. It asserts in every cycle that ``send_seq`` stays inside ``[ack_seq, top_seq]``, that the replay buffer holds at most 16 frames from ``beat_seq``, that the framer never fills the slot being sent, that an expired acknowledgement timer has frames outstanding and that the gearbox insert position stays below 56 bits. A read of an empty ring fails the run.

The receiver model takes a frame's length from its header alone. A CRC failure over that length, a header inside a frame and a body word right after a tail each fail the run, unless a word of the frame was damaged or a reset cut it. Beats must come in order, with the frame's image number and segment index, one for each accepted last or abort frame and only after a credit message acknowledging it has left the receiver. A link reset empties the beat queue, and every queued frame must have given its beat by the end. ``acked_ready`` is high in 20% to 100% of cycles.

The basic run's frames are compared bit for bit with those of ``model/link.py`` by ``sim/link/check_frames.py``. These planted faults must fail:

- one token changed in a ring
- the frame check on a frame changed after the run, with its CRC made good again
- a last frame sent one payload word longer than its header says, which fails the CRC and leaves a word past the tail
- a last frame one payload word shorter, which ends before the header's length
- a data frame marked for a beat in the RTL's beat memory, a last frame unmarked, and a testbench that misses every other acknowledgement
- a last frame's segment index changed in the beat memory, which the testbench's beat check must catch
- a fence answered as soon as the builds have ended, without waiting for the beats, which the testbench's fence check must catch

The ``fences`` and ``fences-errors`` runs raise a fence request every 1,500 and 2,100 cycles, the second with word errors, a ring flush and a link-domain reset. The answer must come within 20,000 cycles, once per request, and only after ``beat_seq`` has passed every frame published before the request. Under the full-rate writer of the other runs the rings always hold a frame, so these runs use the default ring rate.

The slot-reuse run sends traffic in bursts that start at random points of the credit message grid, because the slot stall needs the acknowledgement timer to start off the grid. With the stall removed it fails on the per-cycle assertion.

Ring testbench
~~~~~~~~~~~~~~

``make -C sim/link_rings test`` joins the ``output_rings`` of four engines to ``link_core``. A behavioral engine loop gives each of the 24 slots a turn every sixth engine cycle, samples ``ring_room`` in the cycle before and writes a start mark, a token or an end mark through registered outputs. Segments go back to back with random pauses, bubbles and, in some runs, stalls of hundreds of turns. Segment lengths are drawn from 0, 1, 82, 83, 84, 85, 168, multiples of 84, one to three tokens short of a multiple and random values up to 700. The clocks run near 90 MHz and 150 MHz (11.1107 ns and 6.66723 ns by default), so the edges drift. ``frame_receiver`` keeps the link's receiver rules and sends grouped credit messages.

Each token carries its segment number in its top eight bits. For each accepted frame the testbench checks that the segment is the next due on its ring, that the frame index follows on, that the tokens match, that a data frame holds exactly 84 tokens and no result, that a last frame holds the rest with the segment's result and error code, that the frame has exactly ``ceil(20 n / 56) + 2`` words and that the payload is zero past the last token. Every segment must finish exactly once, and a read of a ring entry not yet written fails the run. Frame lengths and beats are checked as in the unit testbench, with ``acked_ready`` high in 70% of cycles.

The reset runs assert the engine-domain or link-domain reset once in mid-traffic, and the behavioral loop drops a segment that is open when the engine-domain reset comes, as the loop does. Every segment started before the reset, or within 300 link cycles after it ends, may be cut (end with an abort frame, end at a new epoch or send no frame), but the tokens it sends must match. Every other segment must arrive whole.

===================== ==============================================================
Run                   Settings
===================== ==============================================================
``basic``             four engines, 12 segments a slot
``one-engine``        one engine, 40 segments a slot
``slow-receiver``     receiver frees a frame buffer in 2% of cycles
``credit-pauses``     700-cycle credit pauses every 2,500 cycles, message jitter
``line-errors``       300 word errors a million, 100 damaged messages a thousand
``engine-stalls``     stalls of up to 300 turns, pauses up to 400 turns, 40% bubbles
``other-clocks``      periods of 11.7391 ns and 6.50117 ns
``engine-rate``       every slot at full rate, 2,000-token segments
``link-rate``         engines at 200 MHz, 2,016-token segments
``sparse-rate``       engines at 200 MHz, 256- and 168-token segments in turn
``sparse-256``        engines at 200 MHz, 256-token segments
``sparse-168``        engines at 200 MHz, 168-token segments
``sparse-engines``    engines near 90 MHz, 256- and 168-token segments in turn
``engine-reset``      engine-domain reset of 100 link cycles at cycle 6,000
``engine-reset-slow`` 40 cycles at cycle 9,000, slow receiver
``link-reset``        link-domain reset of 100 link cycles at cycle 6,000
``link-reset-errors`` the same at cycle 12,000, word errors, message jitter
``everything``        slow receiver, credit pauses, word errors, stalls
===================== ==============================================================

The segments finished and tokens a link cycle of each run are in runs/link-rings-ooc.md.

The testbench follows every entry from the ring's write port to the framer. Each read must take the head of its ring's queue at the ring's read pointer, and the same entry must reach the framer's register four cycles later. A flush empties the queues. A read of an empty queue is a read past the write pointer, and a build of no entries fails.

These planted faults must fail: a token changed on its way into a ring, ``ring_level`` tied to its maximum, one entry of engine 0 skipped by its ring's read pointer, the framer's settling time forced to zero, a pick's frame length forced to zero, and a last frame one payload word longer or shorter than its header says. A second build runs the block RAMs as DP16KD instances on the cell model, and its frames of the basic run must equal the behavioral run's. The basic run's frames must match the Python model's bit for bit.
```

## sdram.rst, Unit testbench

```rst
Unit testbench
~~~~~~~~~~~~~~

``make -C sim/sdram run`` runs the unit in Verilator against its own SDRAM model, clocked at the 270 degree phase with 1 ns of pad delay. The model drives read data ``tAC`` after edge ``k + CL - 1`` and replaces it with junk ``tOH`` after edge ``k + CL``. It flags every violation of the timing figures above (the ``tRAS`` maximum included), a command to a bank in the wrong state, a missed refresh, an access before initialization, a command with ``cke`` low or on the power-down exit edge, bus contention and any read of a word never written. The testbench's pin registers reset only at the start, as the top level's pad registers do, except in the reset sweep, which also holds them as a lost lock does. After every sdram-domain reset but the first, the first command at the pins must be PRECHARGE ALL within 8 cycles of the release, unless another reset comes first. In every cycle the ring's ``gather_end`` must equal the write pointer plus the buffer level, because the writer's tail test uses it in place of that sum. A word sent to a fetch FIFO that is full and not flushing is an error, and so is a burst that leaves the readers' in-flight count before its last word has reached the FIFO port at an earlier edge, because the readers' free count of the next cycle would then miss that word. A host writer in the bridge domain and a control model in the engine domain, which splits each complete image into random segments across the 25 readers, checks every fetch word and releases images in random order, complete the testbench.

============ ==========================================================================================================
Test         Checks
============ ==========================================================================================================
basic        15 images of 1 to 60,000 bytes, stored, fetched and released; free space back to 32 MB
abort        an abort while receiving, an image cut by the next start
gather       an image of 25,001 words ends 23 words short of a boundary, the next image sends its start and 16 words and
             pauses for 200 us; the first image must be stored during the pause
refuse       64 images held with 0 free bytes shown, then three refused images, the refused words passing at full rate
engine       engine reset with four images sent and held and one still being written
memory       SDRAM reset in mid-image; the ring restarts empty and the next image decodes
open_row     SDRAM reset held for 3 us in the middle of a burst with its row open; the row is closed by the park and the
             next image is stored, fetched and released
held_reset   SDRAM reset held for 1 ms from the middle of a write burst; every bank closed and ``cke`` low within 16
             cycles, ``cke`` still low at the end, the ``tRAS`` maximum never exceeded, and the next image stored, fetched
             and released
reset_sweep  sdram resets of 1 to 30 cycles at the reset input, each with the pad reset held for none, the first 1 to
             ``n`` - 1 or all ``n`` cycles (495 resets); each starts 1 to 90 cycles after the reset input of the one before
             falls, so some cut the restart; no model error, then the next image stored, fetched and released
bridge       bridge reset in mid-image, followed by the port's abort word, which sets the start count to 37
slow_readers two images of 100,000 bytes read by readers that take a word in 64 cycles; some fetch FIFO must come
             within 32 words of full, and every image is fetched and released
rate         host streaming while all readers are busy
refresh      2 MB streamed while all readers are busy, so refreshes come due with a burst running and one granted;
             at least 100 such refreshes and no gap over 1,562 cycles
full         four 8 MiB images fill the ring exactly; the next image is refused without holding the host (``run-full``, outside ``run``)
============ ==========================================================================================================

The model records the longest gap between refreshes, and the rate and refresh tests print their rates and gaps. The figures of the last recorded run, and the earlier controllers that fail the reset tests, are in the SDRAM unit's out-of-context run record.

``make -C sim/sdram planted`` builds the testbench against three wrong controllers and passes only when every run fails: one that captures one cycle late, one with ``tRP`` of one cycle, and one that refreshes every 1,550 cycles (the refresh test fails on the lapse).

The testbench's host writer drives and samples the image FIFO at falling edges, because Verilator can resume a task after the design has taken the rising edge, and a word written from a rising edge was lost when the FIFO's ready rose at that edge.
```

## engine.rst, Throughput

```rst
Throughput
~~~~~~~~~~

The loop must take at least 0.99 of its turns on a dense segment without LZ77 while the link side is always ready and fetch always fed, so that four engines reach 340 M tokens/s with up to 3% of turns going to LZ77. A cost of three or four turns per segment (0.3% to 0.4% of a 1,024-token segment) is within this.

``make -C sim/engine rate`` measures it with ``engine_tb`` on two images from the model's encoder, fully dense with wide values (about 10 bits a token), no LZ77 and 36 clusters: ``dense_rows`` (96 segments of one block row, 1,024 tokens each) and ``dense_bands`` (12 segments of 16 block rows, 16,384 tokens each).

Fetch, done and assignment are always ready, and the rings are read at the full link rate. Each image is run twice, with fetch words going in from the assignment on as in the design, and with ``+prefetch=1`` standing behind the slot's previous segment. The testbench counts every stage 6 turn from the first cycle in which all six slots hold segments until the last segment is assigned, by what it did or waited for. The run fails below 0.99 tokens a turn (``+rate_floor=990``), and it was seen to fail with the link read at 20% and a gap of 100 cycles after each frame.

The tokens per turn and the turns by cause are in the engine rate run record. No turn within a segment is lost, so the loss is the hand-over between segments, at least three turns (the end turn, one idle turn and the initial turn). The idle turn cannot be saved while the next assignment waits for the done beat, because the done beat, the assignment and the start take at least seven cycles. The rest is the wait for the first fetch words, which only a control unit that fetched a slot's next segment ahead could save.
```

## engine.rst, Verification

```rst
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
```

## host_unit.rst, Unit testbench

```rst
Unit testbench
~~~~~~~~~~~~~~

``sim/host`` runs the unit in Verilator (``make -C sim/host run``) with the top level's I/O registers on the bridge and flash pins, a bridge host model that stalls ``rxf_n`` and ``txe_n`` at random, an SPI flash model that flags any erase or program outside the upgrade slot, a dual-clock FIFO for the image FIFO and event sources in the sdram and engine domains. It checks, in order:

- identification, plain register reads and writes, and the reply format,
- the key: refusal, count and status bit without it, effect with it, and use by the next write,
- an image in two data packets with a register read between them, its image words, the log entry through stored, opened, done and released events, and the counters,
- image abort, an image start that cuts an image, extra data words, bad headers and bad words,
- the packet timeout: abort word, timeout count and status, the log's timeout bit, and the late words counted as bad,
- refusal of lengths 0 and 2^23 + 1, acceptance of 2^23,
- a stalled image FIFO: one packet waits for the timeout and is dropped, and a register read behind it is answered,
- the re-base word first in the image FIFO once the SDRAM side is ready, and ``FREE_SPACE`` bit 31 clear after it,
- loss of the SDRAM side: open entries become aborted, new images are refused, ``FREE_SPACE`` bits 30 and 31 set, and a re-base word follows the return,
- two losses of the SDRAM side for 20 sdram cycles: the entry open at each loss becomes aborted, and an image started as soon as ``PORT_STATUS`` bit 0 is set (first loss) or ``FREE_SPACE`` bit 30 clear (second loss) is forwarded whole behind the re-base word,
- the flash window: golden erase refused and counted, erase, program and read back of an upgrade page, reboot only with the key,
- the counter snapshots, across a link-domain reset,
- a bridge reset by its own bit, with a register read in the first cycles after it and the re-base word first in the image FIFO,
- ``FREE_SPACE`` bit 31 clear after ten image starts, after a bridge reset, after one that flushes a forwarded start from the image FIFO, and after an SDRAM-domain reset, against a stand-in ring count that takes start pairs and re-base words and clears at an sdram-domain reset,
- thirty register reads with ``txe_n`` high 80% of the time,
- throughout: no bus contention, ``rd_n`` only with ``oe_n`` low, no receive buffer overflow.
```
