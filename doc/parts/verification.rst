Verification
------------

The format tests check the Python model against the format note, and the top-level testbench checks the card against the model's expected tokens. Neither is written from the code it checks. Commands run from the top folder, and simulations build under ``build/sim`` with Verilator.

Besides ``make test`` (the format, model and flow tests) and the short top-level tests, the unit testbenches run by hand as ``make -C sim/<unit> test`` or ``run`` (``common``, ``host``, ``sdram``, ``control``, ``engine``, ``engine_io``, ``link``), the interface checks' plants (``make -C sim/checks plants``), the reset sweeps (``reset-sweep``), the flush-order check (``make -C sim/crossing_proof check``), ``make -C sim sim-sparse-upgrade`` and every ``faults`` or ``planted`` target. ``make ci`` and ``make release`` run the sets that the Implementation flow section lists. A known-failures file beside a test set lists each expected failure with its reason, and the run fails when a listed test passes.

The format tests (``model/tests``) compare the model with a second, small reading of the format note (``test_format_kit.py``), edit good codestreams field by field to get every error code with every check, and cover profile 1. Every test names in its docstring the rule it checks.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

``tb_top`` instantiates ``diskos_top`` with our models of the ECP5 primitives (``sim/primitives``) and drives it only through its pins, with a bridge host, an SDRAM model, a link receiver, an SPI flash and a scoreboard.

- The oscillator drifts by up to 250 ppm and the bridge clock by up to 300 ppm, the host stalls at random, and the SDRAM and flash models check every command against the part's rules and assumed timing. The flash model ignores and counts every command but a status read while the part is busy, and every test and ``tb_boot`` fail on a count above 0. A read may end at any bit.
- The link receiver applies a board skew of up to 400 ps either side to each pair, keeps the receiver rules and can flip bits, drop or stop credit messages, hold acknowledgements and slow the freeing of frames. Frame indexes must run from 0 without a gap, and a segment ends with its last frame, an abort frame, a reset frame or a new epoch.
- The scoreboard matches each received segment to its image by index and position. Each segment must match its tokens, result and error code exactly, except that segments of images touched by a reset or abort may end aborted with a prefix of their tokens. Every other image must show done in the status log with its mask, and one done without bit 14 must have every segment whole at the receiver.
- A watchdog fails a run when nothing moves for 2 ms, a rate run for 10 ms.

A test is chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``smoke``
     - two small images end to end, also on the netlist
   * - ``cases``
     - every codestream of ``cases.list`` with host stalls, then every log entry and counter
   * - ``slots_busy``
     - four small-segment cases twice with a slow receiver, all 24 slots busy at once
   * - ``link_errors``
     - bit errors, lost and stopped credit messages, a retrain and a link reset alone, with the link counters
   * - ``host_protocol``
     - a host that stops inside and between packets, aborts, stray words, a protected write without the key
   * - ``ring_full``
     - link disabled, images sent until one is refused; reads and an abort get through
   * - ``resets``
     - engine, SDRAM, link and bridge resets alone in mid-traffic and in a table load, each followed by exact decoding
   * - ``sdram_reset_long``
     - the SDRAM reset held for 1 ms with a row open; no bank open for over 100 us
   * - ``sdram_reset_link_off``
     - the SDRAM reset while a slot waits on a full ring with the link disabled; the SDRAM side ready again within 1 ms with the link still off
   * - ``profile_rejected``
     - profile-1 images refused by the shipping build with ``BAD_HEADER``
   * - ``retire_window``
     - a reset of each domain while acknowledgements are held; every image must show aborted
   * - ``engine_reset_retire``
     - small images, each followed by an engine-domain reset whose ``CONTROL`` write lands 150 to 400 ns after the credit message that acknowledges its last frame, in 5 ns steps; every image ends done, aborted or done with bit 14, counted
   * - ``link_reset_epoch``
     - 255, 256 and 257 link-domain resets 0.16 us apart while the receiver expects a number other than 0; the next image shows done within its time before the resets plus 25.2 us (two trainings with credit loops, 2 x 8.6 us, and a credit timeout)
   * - ``flash_cut_erase``
     - an upgrade-slot erase cut by a bridge-domain reset 6, 16 and 26 us in, then a page read right after it, which returns the page's bytes
   * - ``flash``
     - golden-region erase and program refused, upgrade-slot erase, program and read back
   * - ``rate``
     - full-length rate runs: output from the receiver's tokens (``+min_tokens=340``), input while the card decodes the previous codestream (``+min_bytes=90``)

``sim-full`` and ``sim-full-upgrade`` also run three copies each of the all-zero images of 128 group rows of ``sim/top/make_short_segment_cases.py``: 40 x 16,384 and 64 x 16,384 pixels in three planes (segments of 80 and 128 tokens) and 136 x 16,384 in one (256 and 16), in profile 0 and, in the upgrade build, 1. The receiver frees a frame 100 ns after it lands (``+drain_ns=100``), and the rate is taken from 20% to 80% of the tokens (``+middle_rate``).

They also run the few-group images of ``sim/top/make_few_group_cases.py`` (32 x 640, 160 x 128, three one-plane images of two to four groups at the 1,024-token cut and, shipping only, 256 x 128 in three planes) and ``alternate``, which alternates the 64 x 16,384 all-zero image with a 32 x 376 image of 47 segments.

The output path has four tests of its own, each seen to fail on a wrong expectation (``+fault=link_reset_instead``, ``no_hold``, ``late_reset``, ``residue_gap``, ``frame_count``, ``late_abort_twice``):

- ``engine_reset_open`` resets the engine domain with 8 segments open at a slow receiver, which must all end within 200 us in the same epoch, at least one at a reset frame.
- ``link_reset_held`` resets the link while a frame FIFO holds last frames of ended segments behind a full receiver, and the image must retire aborted.
- ``link_reset_later`` resets the link once 4 of 216 segments have arrived, and a later segment must arrive whole in the new epoch.
- ``segment_residues`` decodes two images with last frames of every token count from 0 to 83, the second with a slow receiver and lost credit messages.

``make -C sim sim-reset-sweep`` (in ``sim-full``) repeats the four in 16 runs at other seeds and reset points. Every top-level test also requires a whole segment to arrive in exactly ``n / 84 + 1`` frames (integer division) and no segment open at its end. A segment cut by a link reset may end twice, at the new epoch and then at its token-free abort frame, which the scoreboard counts as a late abort.

``run_tests.sh`` passes a test that exits normally and prints ``PASS tb_top NAME``. Each run uses ``+verilator+seed+7``.

Each check of the top-level testbench has a switch that feeds it a bad input and must then fail: ``+plant``, ``+fault=unreceived``, ``segment_errors``, ``register``, ``no_hold``, ``no_reset``, ``idle_reset`` and ``+stall=10`` (``runs/history-verification.md``).

Boot, four-state and netlist runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb_boot`` holds both builds of ``diskos_top`` with a model of the configuration engine, which boots the golden image unless the image at the boot address has the preamble, the LFE5U-85F's IDCODE, a matching CRC16 and DONE. It reads ``VERSION`` bit 16 after power-up, after rebooting into a good upgrade image and back, and after a flipped bit, a wrong IDCODE and an erased slot, with exactly three fallbacks.

``sim-icarus`` writes the elaborated design as Verilog after ``proc`` and runs it in Icarus 13, which checks every control output for unknowns from 20 us to 370 us after the board reset. ``+plant`` forces ``bridge_rd_n`` to X for 1 us and must fail. ``sim-netlist`` runs ``smoke`` on the synthesized netlist with Yosys's ``ecp5/cells_sim.v``. The model self-tests check the SDRAM, link receiver, flash and bridge models without the RTL, each with planted faults.

First cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~

At the top level the first access after an engine reset comes about 5,700 cycles after the release, so every crossing port is tested at unit level (``make -C sim first-cycle``), through the owning unit or the primitive with the instance's parameters. Each test holds one domain's reset, the other's or both at a random point of random traffic, releases them as the top level's synchronizers do, and offers a transfer in the first cycle after. It checks at every near edge that ready is low in the port's own reset and the cycle after and at most three near edges into the far side's reset, that a transfer offered in the first cycle is delivered intact once or held off, and that the port is usable again within its bound. The phase sweeps also check that ready changes only at a near edge or as the near reset asserts.

``frame_fifo_phases`` resets each side of a full frame FIFO at each sixteenth of the other's period, writing and reading in the first cycle allowed, and every frame must be read whole and in order. ``frame_fifo_strict`` (ready refused from the first edge after a far reset), the ``frame_fifo_early`` and ``frame_fifo_head_timing`` runs (a read that the FIFO refuses) and ``reader_phase`` are listed known failures. The ``output_*`` runs reset the output path testbench in each phase and purge it from the first cycle after an engine reset, and ``output_engine_*`` leave out the link resets. Reset sequencing itself is not tested here. ``make -C sim/first_cycle planted`` and ``planted-phases`` build the tests on copies of ``rtl/`` with one fault each and pass only when every listed run of every fault fails.

Reset sweeps and bounded checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C sim/link reset-sweep`` runs the link testbench with the link reset in each of 32 link cycles in a row, and ``make -C sim/output_path reset-sweep`` 40 seeds with an engine-domain reset, a link-domain reset or a purge in turn, every fourth with the receiver's buffers held. Zero-delay simulation samples every synchronized word whole, so ``make -C sim/crossing_proof check`` holds the crossings to their order with SymbiYosys, with resets and clocks free. ``flush_order`` (tasks ``any_resets`` and ``resets_apart``) lets the write side of ``flush_handshake`` clear a moved pointer only while the read side is busy, and ``fifo_order`` runs a two-word ``dc_fifo`` with a ``sync_bit`` whose bits may arrive a step apart, and requires every word read to be the next one written since the last flush. ``make -C sim/crossing_proof planted`` plants the order faults in both and a binary write pointer, each of which must fail a task.
