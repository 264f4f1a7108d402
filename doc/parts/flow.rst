Implementation flow
-------------------

The flow is Verilator for lint, Yosys with ``read_slang`` and ``synth_ecp5`` for synthesis, nextpnr-ecp5 with the static placer and a floorplan for place and route, and ``ecppack``. Every step is a make target, and every result lands in ``build/``, which is not committed.

================= ======================================================================================
Target            Work
================= ======================================================================================
``lint``          ``verilator --lint-only -Wall`` over every file in ``rtl/``, top ``diskos_top``
``test``          ``pytest`` over ``model/`` and ``tests/``
``synth``         Yosys to ``build/synth/diskos.json``, the utilization table, then the pin check
``synth-units``   each unit and engine block synthesized alone, with one utilization row each
``pack``          nextpnr ``--pack-only`` for the LFE5U-85F, grade 8, CABGA756, with the LPF
``pnr``           place and route with the committed seed (``SEED``), timing report, region check,
                  bitstream, crossing check, skew check and placement picture, all in ``build/pnr/seed<n>/``
``pnr-seeds``     the committed seed and three others side by side, one core each, with a summary of
                  every clock of every seed that fails unless the committed seed and at least one other
                  close, then ``pnr`` on the committed seed
``flash``         the flash image from the committed seed's routed runs of both builds
                  (``FLASH_GOLDEN``, ``FLASH_UPGRADE``): ``flow/pack_flash.py`` runs ``ecppack``
                  with each boot address and lays out ``build/flash/flash.bin``, then
                  ``flow/check_flash.py`` reads it back
``mutants``       the planted faults, ``python3 flow/mutate.py run``
``model``         the Murphi link models, ``make -C formal model``
``cases``         the rate cases into ``build/cases``, checked against the committed manifest
``ci``            ``lint``, ``test``, ``synth``, ``pack``, ``sim-short`` (the model self-tests, the short
                  top-level tests and the first-cycle set) and ``mutants``
``release``       ``flow/release.sh`` on a clean checkout: ``make -k -j4 ci`` and ``cases``, then side
                  by side ``pnr-seeds`` followed by ``pnr-seeds-upgrade`` and ``flash``, ``sim-full``,
                  ``sim-full-upgrade``, ``coverage``, ``sim-icarus``, ``sim-netlist`` and ``model``,
                  with a summary of every step in ``build/release/summary.md``
================= ======================================================================================

``.ci/run`` installs ``make`` and ``pytest`` from the Debian archive, checks that the four tools are on the path and runs ``make -k -j4 ci``, so every step reports even after one has failed. ``flow/release.sh`` stops at once when the work tree differs from its commit, and fails when any step fails or did not run. A step of the upgrade build whose make target does not exist fails with a line that names the target.

Lint
~~~~

Two warnings are waived for the whole tree:

- ``MULTITOP``, because units are linted before ``decoder_core`` instantiates them.
- ``PINCONNECTEMPTY``, because unused outputs of ECP5 primitives are left open on purpose.

Packages (``*_types.sv``) come first in the file list. ``flow/lint/ecp5_stubs.sv`` gives Verilator the port lists of the ECP5 primitives. Synthesis takes the Yosys cell library instead, plus ``flow/trellis_io.v`` for ``TRELLIS_IO``, which that library has only as a simulation model. Both configurations of ``diskos_top`` (``UPGRADE_SLOT`` 0 and 1) are linted.

Synthesis and place and route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SYNTH_OPTIONS`` is ``-nowidelut``, chosen on two units alone (``runs/flow-widelut-20261221-4bcd955.md``). ``read_slang`` runs with ``--keep-hierarchy``, because by default it flattens the design and drops the ``keep_hierarchy`` attribute of the pad modules (``runs/flow-checks-acabf5d.md``).

nextpnr runs with ``--placer static``, ``--router router2``, ``--threads 1``, ``--pre-place flow/floorplan.py`` with the layout that ``FLOORPLAN`` names, ``--pre-route flow/region_restore.py``, ``--report`` with ``--detailed-timing-report``, and never with ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``, so a run that misses a clock exits with an error. A run that has not routed within ``PNR_TIMEOUT`` (80 minutes) is stopped and counts as a miss. Each run keeps its exit status in ``status`` so that all four seeds are reported before the summary judges them. Each build has its committed seed in the Makefile, ``SEED`` for the shipping build and ``UPGRADE_SEED`` for the upgrade build, because the two netlists place differently. The other three seeds of a build are the first three of 1 to 5 besides its committed one, and the flash image takes each build's route on its committed seed.

The layout is that of the decoder specification's Floorplan section. ``region_restore.py`` runs after placement and before routing. It moves every region cell that the placer left outside its region to the nearest free slice inside, together with the flop that a moved LUT feeds through the slice's DI path, and prints how many cells it moved and kept. The cells come from nextpnr's refinement after static placement (``placer1`` refine), whose swap tests the region of the cell it moves but not that of the cell it displaces (``runs/pnr-7b49cdf.md``). ``router2`` is used because the default router did not finish the whole design (``runs/pnr-f93f014.md``), and ``--tmg-ripup`` is left off (``runs/floorplan-144ad5b.md``, run 10).

Checks
~~~~~~

Each check fails when it cannot read its input, and each has a case in ``tests/cases/flow/`` on which it fails. The pin, clock and crossing checks hold the constraint tables to plans from the specification kept in their own code, so a table is never its own reference.

- ``check_pins.py`` reads the ports from the netlist (or the top-level source) and the LPF. It fails on a port without a ball or ``IO_TYPE``, a constraint for a missing port, a ball outside the package or used twice, a ball outside its bank in the pin table, a standard that does not match the bank's VCCIO, a bank that mixes voltages, an LVDS port off a true pair site or with its complement taken, and a clock port off a clock input pin. It also holds every port to the interface plan (below), the flash pins to the configuration port's SPI pins (``SN``, ``MOSI``, ``MISO`` and ``D2``), the pin table and the LPF to the frozen pinout, and the interface table (``constraints/interfaces.csv``, which groups the LPF) to the plan's standards.
- ``check_clocks.py`` holds ``constraints/clocks.csv`` and the ``FREQUENCY`` lines of the LPF to the seven clocks of the pin part's clock table, with their nets, kinds (port or net), rates and domains. It fails on any difference, a missing, extra or twice constrained clock and a row or line that it cannot read. The timing and crossing checks take their rates from the same list.
- ``timing_report.py`` reads the post-route part of the nextpnr log and gives the achieved frequency and setup slack of every clock against the specification's rate, with the shortest routed arrival of the clock. It fails on a miss, a fabric clock with no timed paths, a timed clock that the list does not hold, any hold violation, any timing line that it does not understand and a target more than 0.1 MHz from the rate. nextpnr keeps a period in whole picoseconds, so the link clock's 150 MHz reads 150.01 MHz, while a target moved by 1 MHz is caught.
- ``check_crossings.py`` first holds ``flow/crossings.csv`` to the specification's crossings, one capturing flop of each row of the clock-crossing part's bound table kept in its code. Each must match a rule, each bounded one a rule with a bound of one destination period, and each Gray bus a ``synchronizer`` rule, which adds the bit skew bound. ``--rules-only`` stops there, as the tests run it in CI. With a routed report it then matches every endpoint whose capturing clock differs from its launching clock against the rules, and fails on one that no rule matches. Synchronizer and handshake endpoints must arrive within one period of the destination clock, and the bits of a Gray pointer within the shorter of the two periods of each other. The unbounded rules (resets, edge clock start, gearing reset, flash clock and credit pad) need only a match.
- ``timing_report.py --summary`` prints the same rows for every seed and fails when the committed seed misses, when no other seed closes, or when a seed has no routed timing report.
- ``floorplan.py`` run on the routed netlist fails on any constrained cell outside its region (decoder specification, Floorplan).
- ``check_skew.py`` takes each link pair's routed delay as the clock-crossing part's Link pair skew defines it, from ``flow/edge_delays.py``, which reads nextpnr after routing. It fails unless all 16 pairs hang on one edge clock, every pair has both routes and their totals lie within the 300 ps window, and it prints each pair's ball, site and offset from the forwarded clock pair.
- ``check_flash.py`` reads the flash map from the flash window table of the host part and holds the image to it. The image must be exactly the flash's size. Each slot must start with its bitstream byte for byte and be erased after it, and the bitstream must carry the LFE5U-85F's IDCODE (``0x41113043``) and the multi-boot bit and read back through ``ecpunpack``, frame CRCs included, with the boot address of the host part's table. The unused region must be erased except for the last page, which must jump to the golden image. ``tests/flow/test_check_flash.py`` packs two empty LFE5U-85F configurations with ``pack_flash.py`` and sees the check fail on an upgrade slot moved by 64 KB, a wrong IDCODE, a wrong boot address, an erased jump page and a missing image, bitstream or flash map.

The interface plan in ``check_pins.py`` is the bank plan of the pin part, with its standards and the link's directions. A port in no interface of the plan fails, so a new top-level port needs its interface in the plan first, and a new rule in ``flow/crossings.csv`` needs its crossing in the checker's list. The flow tests also plant every fault that the planted-fault operators can make in the clock and crossing tables and need each one to fail. The clock check and the crossing rules run in CI through these tests, on the committed tables.

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

- nextpnr prints hold figures only for violations, so the timing report gives no hold slack, only that none was violated, with the shortest routed register-to-register arrival of each clock as a proxy.
- The skew check and the I/O budgets have the limits given in the clock-crossing part (Link pair skew) and the pin part (What nextpnr cannot check).
- The crossing check sees register-to-register paths only. A crossing into a block RAM port is not a timed path, so the dual-clock FIFOs are covered by their Gray pointer synchronizers.
- ``-nowidelut`` has not been compared with the wide LUT mapping on the whole design.
