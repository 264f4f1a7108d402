Implementation flow
-------------------

The flow is Verilator for lint, Yosys with ``read_slang`` and ``synth_ecp5``, nextpnr-ecp5 with the static placer and a floorplan, and ``ecppack``. Every step is a make target, and every result lands in ``build/``, which is not committed.

``make ci`` runs ``lint`` (both configurations), ``test`` (``pytest`` over ``model/`` and ``tests/``), ``synth`` with the pin check, ``pack`` (nextpnr ``--pack-only``), ``sim-short`` and ``sim-short-upgrade`` (the model self-tests, the short top-level tests, the boot test and the first-cycle set), then ``ci-profile-mix`` and ``mutants``. ``make release`` runs ``flow/release.sh`` on a clean checkout: ``make -k -j4 ci`` and ``cases``, then side by side ``pnr-seeds`` followed by ``pnr-seeds-upgrade`` and ``flash``, ``sim-full``, ``sim-full-upgrade``, ``coverage``, ``sim-icarus``, ``sim-netlist`` and ``model``, with a summary of every step in ``build/release/summary.md``. ``make pnr`` places and routes the committed seed and runs the timing report, the region, crossing and skew checks, ``ecppack`` and the placement picture. ``make flash`` packs both builds' committed-seed routes with ``flow/pack_flash.py`` and reads the image back with ``flow/check_flash.py``.

``.ci/run`` installs ``make`` and ``pytest`` from the Debian archive, checks that the tools are on the path and runs ``make -k -j4 ci``, so every step reports even after one has failed. ``flow/release.sh`` stops at once when the work tree differs from its commit, and fails when any step fails or did not run.

Lint waives ``MULTITOP`` (units are linted before ``decoder_core`` instantiates them) and ``PINCONNECTEMPTY`` (unused outputs of ECP5 primitives), and covers both configurations of ``diskos_top``. ``flow/lint/ecp5_stubs.sv`` gives Verilator the ECP5 port lists. Synthesis runs with ``-nowidelut`` and ``read_slang --keep-hierarchy``, because by default ``read_slang`` flattens the design and drops the ``keep_hierarchy`` of the pad modules.

nextpnr runs with ``--placer static``, ``--router router2``, ``--threads 1``, ``--pre-place flow/floorplan.py``, ``--pre-route flow/region_restore.py`` and ``--detailed-timing-report``, and never with ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. A run that has not routed within ``PNR_TIMEOUT`` (80 minutes) is stopped. Each build has its committed seed in the Makefile, ``SEED`` (5) and ``UPGRADE_SEED`` (3), and its other three seeds are the first three of 1 to 5 besides it. ``region_restore.py`` moves every region cell that the placer's refinement left outside its region to the nearest free slice inside, with the flop that a moved LUT feeds, because nextpnr 0.11.1's swap tests the region of the cell it moves but not that of the cell it displaces. It does not move cells of carry chains or RAM mode, and lists any left.

``make pnr-seeds`` judges the seeds by this rule, as ``flow/timing_report.py --summary`` applies it. It fails when the committed seed misses any clock or shows a hold violation, when none of the other three seeds closes every clock, or when any of the four runs has no post-route timing section (a run stopped by the time-out). A missed seed besides those does not fail the step. It then runs ``make pnr`` on the committed seed, whose timing, region, crossing and skew checks and bitstream each fail the step on their own. The other seeds' region, crossing and skew checks are not run.

Checks
~~~~~~

Each check fails when it cannot read its input, and each has a case in ``tests/cases/flow/`` on which it fails. The pin, clock and crossing checks hold the constraint tables to plans kept in their own code, so a table is never its own reference.

- ``check_pins.py``: every port has a ball and ``IO_TYPE`` in its bank's plan, balls inside the package and used once, VCCIO consistent, LVDS ports on true pair sites with free complements, clocks on clock pins, and no difference from the frozen pinout.
- ``check_clocks.py``: ``constraints/clocks.csv`` and the LPF's ``FREQUENCY`` lines equal the seven clocks of the clock table.
- ``timing_report.py``: every clock's achieved frequency and setup slack from the post-route log, failing on a miss, a fabric clock with no timed paths, an unknown clock, any hold violation, any timing line it does not understand and a target more than 0.1 MHz from the rate (nextpnr reads 150 MHz as 150.01 MHz). nextpnr prints hold only when violated, so the report gives each clock's shortest routed arrival instead.
- ``check_crossings.py``: ``flow/crossings.csv`` against the bound table, then every routed endpoint whose capturing clock differs from its launching clock matched to a rule, within one destination period, and Gray bits within the shorter period of each other. It sees register-to-register paths only, so a FIFO is covered by its pointer synchronizers. ``--rules-only`` runs in CI.
- ``floorplan.py`` on the routed netlist: no constrained cell outside its region.
- ``check_skew.py``: all 16 pairs on one edge clock, both routes present, totals within the 300 ps window.
- ``check_flash.py``: the image against the host port's flash window table, each slot's bitstream with the LFE5U-85F's IDCODE (``0x41113043``) and its boot address, the rest erased and the last page jumping to the golden image.
