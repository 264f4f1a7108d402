Verification
------------

Two independent checks stand beside the Python model. The format tests check the model against the format note, and the top-level testbench checks the card against the model's expected tokens. Neither is written from the code it checks.

Test sets
~~~~~~~~~

Commands are given from the repository's top folder, and everything of the simulations is built under ``build/sim``. Verilator builds use ``--binary --timing -j 4 --timescale 1ps/1ps``.

============================= ==========================================================================================
Test set                      Command
============================= ==========================================================================================
format, model and flow tests  ``make test`` (``python3 -m pytest -q model/tests`` for the format tests alone)
model self-tests              ``make -C sim selftest``
link protocol models          ``make model`` (Link tests)
dual-clock FIFO and handshake ``make -C sim/common``: five FIFO runs at two depths and two handshake runs, each at its
                              own clock ratio, with resets
host unit                     ``make -C sim/host run``; ``make -C sim/host planted`` doubles the packet timeout and must
                              fail
SDRAM unit                    ``make -C sim/sdram run`` (``TEST=NAME`` for one), ``run-full`` (four 8 MiB images),
                              ``planted``
control unit                  ``make -C sim/control test`` (98 runs), ``faults``,
                              ``upgrade-budget`` (profile-1 cases through the upgrade build's unit)
engine                        ``make -C sim/engine test``, ``rate``
slot reader and output rings  ``make -C sim/engine_io``: two testbenches, three runs each at three clock ratios
link core, link with rings    ``make -C sim/link test``, ``make -C sim/link_rings test`` (Link tests)
first cycle after reset       ``make -C sim first-cycle`` (``make -C sim/first_cycle run``, eleven builds, 90 runs,
                              with ``sim/first_cycle/known_failures.txt``), faults ``make -C sim/first_cycle
                              planted`` and ``planted-phases``
top-level short tests         ``make sim-short``: ``selftest``, then ``sim/top/run_tests.sh build/sim/top/tb_top
                              build/sim/top/logs sim/top/known_failures.txt`` with the 12 tests ``smoke cases flash
                              host_protocol link_errors slots_busy resets ring_full retire_window
                              sdram_reset_link_off sdram_reset_long profile_rejected``, then ``boot`` and
                              ``first-cycle``
reset sweeps                  ``make -C sim/link reset-sweep`` (a link reset in each of 32 link cycles in a row),
                              ``make -C sim/link_rings reset-sweep`` (an engine or a link reset in each of 24,
                              held 2 to 9 cycles)
flush order                   ``make -C sim/crossing_proof check`` (SymbiYosys, 80 steps, with
                              ``sim/crossing_proof/known_failures.txt``), faults ``planted``
mixed profiles                ``make -C sim sim-profile-mix`` (profile-0 and profile-1 images interleaved in
                              the upgrade build), ``make -C sim sim-sparse-upgrade``
upgrade and fallback          ``make -C sim boot`` (must print ``PASS tb_boot boot``), fault ``build/sim/boot/tb_boot
                              +fault=no_fallback``
rate runs                     ``make cases``, then ``make sim-full``: ``rate_even``, ``rate_skewed``, ``rate_lz77``,
                              ``rate_sparse``, ``rate_mixed`` and ``rate_small`` at 340 million tokens a second out,
                              ``rate_dense`` three times over and ``rate_alternating`` at 90 MB/s in
line coverage                 ``make coverage``: ``tb_top`` built with ``--coverage-line``, the ``sim-short`` tests,
                              ``verilator_coverage --write-info`` and ``sim/top/coverage_report.py`` over ``rtl/`` with
                              a 90% target
four-state run                ``make sim-icarus``
netlist smoke test            ``make synth``, then ``make sim-netlist``: ``build/synth/diskos.json`` written as Verilog,
                              built with Yosys's installed ``ecp5/cells_sim.v`` (read in place) and our primitive
                              models, test ``smoke``
drawn planted faults          ``make mutants`` (Planted faults)
============================= ==========================================================================================

The mutant run's baseline also runs the FIFO, control and engine loop testbenches. ``make ci`` also runs ``sim-profile-mix`` after the upgrade build's short tests. The other unit testbenches, the reset sweeps, the flush-order check, ``sim-sparse-upgrade``, the interface checks' plants and every ``faults`` or ``planted`` target run in neither ``make ci`` nor ``make release`` and are started by hand.

Format tests
~~~~~~~~~~~~

``model/tests/test_format_kit.py`` is a second, small reading of the format note (bit writer and reader, alias table builder, hybrid-uint split, contexts, the note's block loop, a rANS writer for any values, copies or raw symbols, and a checking decoder). The other files build their inputs with it and compare the model with it.

- ``test_format.py`` covers the primitives (bit order, every valid hybrid-uint configuration and its extremes, alias table invariants and a worked example built by hand, contexts), round trips through the encoder, distributions (single, flat, explicit, full buckets, 64-symbol alphabets, 36 clusters), LZ77 at distance 1 and 1,024, overlapping copies and copies across blocks, segment placement, the token limit, and bit flips in segment data decoded by both readers.
- ``test_format_errors.py`` edits good codestreams field by field, following the layout tables, and expects every code of the error table, with every check where a code has several (each header field, each distribution fault, each segment-table rule, both ``VALUE_RANGE`` and both ``NZ_RANGE`` checks), and the tokens emitted before each error.
- ``test_profile1.py`` covers profile 1: the cluster and context limits, header edits at those limits, refusal by the shipping decoder, the one-neighbor and distance contexts, random profile-1 codes with LZ77 against the kit, encoder round trips, the builds named for each case, the two case lists, and every committed profile-1 codestream through the kit.

Every test names in its docstring the rule it checks. Where the model and the kit both decode a stream, they must agree on every segment's tokens, result, error code and turn count (the model counts the initial-state turn, the kit does not).

Top-level testbench
~~~~~~~~~~~~~~~~~~~

The testbench is SystemVerilog for Verilator 5 with ``--timing --binary``. It instantiates ``diskos_top`` with our models of the ECP5 primitives and drives it only through its pins.

===================== ====================================================================================
Part                  Function
===================== ====================================================================================
``sim/primitives``    EHXPLLL (follows its measured input period, phase from ``CPHASE`` and ``FPHASE``),
                      ECLKSYNCB, CLKDIVF, ODDRX1F, ODDRX2F, DELAYG (25 ps a tap), USRMCLK, TRELLIS_IO,
                      IB, OB, OBZ, BB
``bridge_host``       host side of the 245-style FIFO, the bridge clock, host packets and replies
``sdram_model``       32 MB, 4 banks, timing and protocol checks, read data with its board timing
``link_receiver``     deskew, word alignment, CRC, sequence, credits, frame buffer, segment reassembly
``spi_flash``         16 MB SPI NOR, read, page program, block erase, status, golden-region check
``sim_cases``         case files, expected-token files and the scoreboard
``tb_top``            clocks, reset, watchdog, register access and the named tests (``tb_tests.svh``)
===================== ====================================================================================

Clocks. The 25 MHz oscillator drifts by up to 250 ppm on a 130 us sine and the bridge clock by up to 300 ppm on a 200 us sine, so the phase between the bridge and PLL domains takes every value. The PLL models follow the oscillator.

Host bridge. The model drives its outputs 4 ns after its clock edge (assumed clock-to-output) and stalls ``rxf_n`` or ``txe_n`` at a random share of beats. Images go in data packets of 16 to 256 words with register reads between them. A read strobe without ``oe_n`` low, or a write strobe with it low, is an error.

SDRAM. The model checks every command against the bank state and the assumed figures of the SDRAM section's timing table, in cycles, with a WRITE at least ``CL + 2`` cycles after a READ, and the start-up sequence (200 us of NOP with ``cke`` high, PRECHARGE ALL, two or more REFRESH, LOAD MODE with burst length 1 and CAS latency 2 or 3). A READ of a word not written since the last initialization fails. When ``cke`` drops the part stays initialized but its contents count as lost, and the next PRECHARGE ALL starts a new initialization without the start-up wait. An open bank stays open through it and ``tRAS`` keeps running. Read data is valid from ``tAC`` after the edge ``CL - 1`` edges after the READ until ``tOH`` after the next edge, with 2.6 ns of pad and board delay on the clock and 0.45 ns on the data, and the pins carry ``0xDEADBEEF`` outside that window.

Link receiver. Each data pair and the framing pair passes a board skew set by the test (random within 400 ps either side by default), then a delay line. In training the model aligns every lane to the forwarded clock, samples half a bit after the clock edge, finds the word boundary from the framing pair and takes each lane's bit slip (up to one bit) from the training pattern. It then keeps the receiver rules of the link section, holds up to 16 frames and sends a credit message every 46 bit times at 50 Mb/s while it has an epoch. A test can flip one bit in the next frames, drop credit messages, stop them for a time, hold its acknowledgements (``ack_hold_until``, every message repeating the one sent when the hold began, so no retrain comes), or slow the freeing of frames (``drain_time``, the mean of a time drawn between half and one and a half of it). Frame indexes of a segment must run from 0 without a gap with the same position fields, and a segment ends with its last frame, its abort frame or a new epoch. A frame cut short by idle words is an error, except within 1 us after the link-domain reset rises, where it is dropped and counted as cut.

Flash. The model takes the window's commands in mode 0 on the clock that leaves through USRMCLK. A page program takes 20 us and a block erase 100 us, far below a real part's times, to keep runs short. A program or erase below 0x400000, a command while busy and a program or erase without write enable fail the run.

Scoreboard. The expected tokens come from the files of ``python3 -m model decode``. A received segment is matched to the oldest image still waiting for a segment with the same index and position, because the link image numbers follow the control unit's intake order, which the host does not see. The first segment of an image binds its number to it until all its segments have arrived, and a number bound to two incomplete images fails the run. A repeated case's images cut by a reset are closed first, and a closed image takes a segment only when no open image can. Each segment must match its tokens, result and error code exactly, except that images touched by a reset or abort may end segments as aborted with a prefix of the expected tokens. At the end every other image must be complete and show done in the status log with its error mask. Whenever a log entry reads done without the aborted bit (bit 14), every segment of the image must have reached the receiver whole by the time the reply arrives.

Watchdog. While an image lacks segments or the host has words queued, some token, host word or frame must move every 2 ms, or the run fails as a hang. Rate runs count only the host's words in and the tokens out, and fail when neither has moved for 10 ms, half again above the longest gap seen without tokens (``runs/history-verification.md``). Every rate run prints its longest wait beside the limit, and a heartbeat line every 100 us gives the tokens received and the host's words in.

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

Upgrade and fallback
~~~~~~~~~~~~~~~~~~~~

``tb_boot`` holds both builds of ``diskos_top`` (``UPGRADE_SLOT`` 0 and 1) beside the host bridge and flash models. Only the configured instance leaves its board reset and reaches the bridge and flash pins, and the SDRAM and link pins are left open.

A model of the configuration engine loads the golden image at power-up. When PROGRAMN falls it holds both instances in reset until the pin is released, then checks the image at the boot address of the build that ran. An image is taken when it has the preamble within its first 4 KB, the LFE5U-85F's IDCODE, a matching CRC16 check (polynomial 0x8005, as the ECP5 bitstream uses) and DONE. Otherwise the golden image boots, which stands for the dual-boot fallback (host port, Flash window). The fallback is modelled, not simulated.

The images are short command streams in the ECP5 format (preamble, CRC reset, IDCODE check, control register 0 with multi-boot on, USERCODE with a CRC check, DONE), because a whole bitstream takes about 7,500 page programs through the window. The test, with host stalls on 10% of beats:

- reads ``VERSION`` bit 16 as 0 after power-up;
- erases the upgrade slot's first sector, programs a good image and reads it back through the window, reboots, and reads bit 16 as 1;
- reboots from the upgrade image and reads 0;
- writes an image with one flipped bit, then one with the LFE5U-45F's IDCODE, then erases the slot, and after each reboot reads 0, with exactly three fallbacks.

``+fault=no_fallback`` makes the model boot whatever the upgrade slot holds, and the run must then fail.

Four-state run
~~~~~~~~~~~~~~

Icarus 13 does not parse every SystemVerilog construct of the RTL, so ``sim-icarus`` has Yosys write the elaborated design as Verilog after ``proc`` (``yosys read_slang ...; proc; opt_clean; write_verilog``), before any optimization could remove an unknown, and runs ``iverilog -g2012`` of ``sim/top/tb_icarus.sv`` and ``vvp``. Its multiplexers pass an unknown select on at least as often as the original ``if`` statements. ``tb_icarus`` starts the card from its board reset, reads ``IDENT`` and ``PORT_STATUS`` through the bridge model, and from 20 us to 370 us after reset checks every control output at every change and every 97 ns: the bridge strobes, the SDRAM clock, commands, bank, address and masks, every link pair, the flash pins and clock, PROGRAMN and the LEDs. The run covers the SDRAM initialization and link training. ``+plant`` forces ``bridge_rd_n`` to X for 1 us, and the run then fails.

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

Reset sweeps and flush order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit suites reset each domain once, at one point of the traffic. The reset sweeps move the reset through every cycle of a window instead. ``make -C sim/link reset-sweep`` runs the link testbench with the link reset in each of 32 link cycles in a row, and ``make -C sim/link_rings reset-sweep`` runs the ring and link testbench with an engine or a link reset in each of 24, held 2 to 9 cycles. Every run must pass.

A simulation with zero delays samples every synchronized word whole, so faults in the order of a flush pass every run above. ``sim/crossing_proof`` therefore checks ``flush_handshake`` with SymbiYosys over 80 steps, with free clocks and resets, and asserts that a side clears a moved pointer only while the other side ignores pointers. Task ``resets_apart`` keeps the two resets apart and must pass. Task ``any_resets`` lets them overlap a flush and is listed as a known failure, because the write side can then take an earlier echo (design review, row 40). ``make -C sim/crossing_proof planted`` plants the two order faults, each of which must fail ``resets_apart``.

At 072051f neither task elaborates. ``flush_order.sby`` reads ``sync_bit.sv`` and ``flush_handshake.sv`` only, and ``flush_handshake`` now instantiates ``reset_sync`` for the far resets, so both tasks end with an error and the check fails. The harness also leaves the new ``write_purge`` input to the implicit connection.

Model self-tests
~~~~~~~~~~~~~~~~

Each model has a self-test that runs without the RTL.

- ``sdram_selftest`` drives a legal start-up, writes and a read captured at ``CL + 2`` edges, then one fault at a time (``tRCD`` with an unwritten read, ``tRAS``, READ to a closed bank, ACTIVE to an open bank with ``tRC`` and ``tRP``, a missed refresh), expecting exactly the number of errors each should give.
- ``link_selftest`` runs a reference transmitter written from the link specification into the receiver with skews of up to 1.2 ns, last frames of 0 to 83 tokens back to back, frame corruption, dropped credit messages, slow draining and a credit stop that forces a retrain. Every segment must arrive exactly. With ``+plant`` one expected token is changed and the comparison fails. With ``+plant_long`` or ``+plant_short`` one last frame is a word longer or shorter than its header gives, with a good CRC, and the receiver reports it as misframed.
- ``flash_selftest`` reads the golden region, erases, programs and reads back the upgrade slot, and expects a golden-region erase to be reported.
- ``bridge_selftest`` runs the host model against a pin-level card port with random stalls on both flags and checks words in order and register replies.

Decisions
~~~~~~~~~

- The host model keeps one reply queue in read order. A read that no test waits for is dropped when its reply comes, and every reply must name the register that was read.
- Timing checks of the SDRAM model are in clock cycles. At 100 MHz they equal the nanosecond figures, and a check in nanoseconds would fail on the testbench's own clock drift.
