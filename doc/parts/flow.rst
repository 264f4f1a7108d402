Implementation flow
-------------------

The flow is Verilator for lint, Yosys with ``read_slang`` and ``synth_ecp5`` for synthesis, and nextpnr-ecp5 with the static placer for place and route, then ``ecppack``. Every step is a make target, and every result lands in ``build/``, which is not committed.

================= ======================================================================================
Target            Work
================= ======================================================================================
``lint``          ``verilator --lint-only -Wall`` over every file in ``rtl/``, top ``diskos_top``
``test``          ``pytest`` over ``model/`` and ``tests/``
``synth``         Yosys to ``build/synth/diskos.json``, the utilization table, then the pin check
``synth-units``   each unit and engine block synthesized alone, with one utilization row each
``pack``          nextpnr ``--pack-only`` for the LFE5U-85F, grade 8, CABGA756, with the LPF
``pnr``           place and route with the committed seed (``SEED``), timing report, bitstream, crossing
                  check, skew check and placement picture, all in ``build/pnr/seed<n>/``
``pnr-seeds``     the committed seed and three others, one core each (``make -j4 pnr-seeds``), with a
                  summary that fails unless the committed seed and at least one other close
``ci``            ``lint``, ``test``, ``synth``, ``pack``, and ``sim-short`` once ``sim/Makefile`` exists
``cases``         the rate cases into ``build/cases``, checked against the committed manifest
``release``       ``ci``, ``pnr-seeds``, ``model``, ``cases``, ``sim-full``, ``sim-icarus``, ``coverage``,
                  ``sim-netlist`` and ``mutants``
================= ======================================================================================

``.ci/run`` installs ``make`` and ``pytest`` from the Debian archive, checks that the four tools are on the path and runs ``make -k ci``, so every step reports even after one has failed. It needs nothing from ``HOME``.

Lint
~~~~

Two warnings are waived for the whole tree:

- ``MULTITOP``, because units are linted before ``decoder_core`` instantiates them.
- ``PINCONNECTEMPTY``, because unused outputs of ECP5 primitives are left open on purpose.

Packages (files named ``*_types.sv``) come first in the file list, because Verilator reads a package before the modules that import it. ``flow/lint/ecp5_stubs.sv`` gives Verilator the port lists of the ECP5 primitives. Synthesis takes the Yosys cell library instead, plus ``flow/trellis_io.v`` for ``TRELLIS_IO``, which that library has only as a simulation model.

Synthesis and place and route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SYNTH_OPTIONS`` is ``-nowidelut``. We compared the two mappings on the two units committed first, each synthesized alone:

============== ============ ============= ====================================
Unit           LUT4 sites   LUT4 sites    routed Fmax, alone
               (wide LUTs)  (-nowidelut)  (wide LUTs / -nowidelut)
============== ============ ============= ====================================
control_unit   7,358        6,530         not run
engine_loop    19,794       19,679        69.1 / 72.6 MHz
============== ============ ============= ====================================

``-nowidelut`` gave fewer LUT sites on both and the faster engine loop, so we keep it. The choice is checked again on the whole design.

``read_slang`` runs with ``--keep-hierarchy``. By default it flattens the design as it elaborates, which drops the ``keep_hierarchy`` attribute of the pad modules. The option costs about 20 s of synthesis and gave the same cell counts within 0.1% on the host, SDRAM and control units.

nextpnr runs with ``--placer static``, ``--router router2``, ``--threads 1``, ``--report`` with ``--detailed-timing-report``, and never with ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. A run that misses a clock therefore exits with an error. The seed rule keeps each run's exit status in ``status`` so that the four seeds are all reported before the summary judges them.

We route with ``router2`` because the default router did not finish on the whole design. On the first full run (commit dcc397c, 40,366 LUT sites) ``router2`` placed and routed in 14 minutes. We stopped the same run with the default router after 33 minutes, 20 of them routing, with 12,851 arcs still to route and every thousand taking longer than the last.

Checks
~~~~~~

Each check fails when it cannot read its input, and each has a case in ``tests/cases/flow/`` on which it fails. The pin, clock and crossing checks hold the constraint tables to plans that they keep in their own code, taken from the pin and clock-crossing parts of the specification. A table is therefore never its own reference, and a fault planted in it cannot move the figure that it is judged by.

- ``check_pins.py`` reads the ports from the netlist (or the top-level source) and the LPF. It fails on a port without a ball or ``IO_TYPE``, a constraint for a port that does not exist, a ball outside the package, a ball used twice, a ball outside its bank in the pin table, a standard that does not match the bank's VCCIO, a bank that mixes voltages, an LVDS port that is not on a true pair site or whose complement is taken, and a clock port that is not on a clock input pin. It also holds every port to the interface plan below, the flash pins to the configuration port's SPI pins (``SN``, ``MOSI``, ``MISO`` and ``D2``) that the card boots through, and fails when the interface table (``constraints/interfaces.csv``, which groups the LPF) gives an interface another standard than the plan.
- ``check_clocks.py`` holds ``constraints/clocks.csv`` and the ``FREQUENCY`` lines of the LPF to the seven clocks of the clock table in the pin part, with their nets, kinds (port or net), rates and domains. It fails on any difference, on a missing or extra clock, on a clock constrained twice and on a row or ``FREQUENCY`` line that it cannot read. The timing and crossing checks take their rates from the same list.
- ``timing_report.py`` reads the post-route part of the nextpnr log. It gives the achieved frequency and setup slack of every clock against the specification's rate, and fails on a miss, on a fabric clock with no timed paths, on a timed clock that the list does not hold, on any hold violation, on any timing line that it does not understand and on a target more than 0.1 MHz from the rate. nextpnr keeps a period in whole picoseconds, so the link clock's 150 MHz is reported as 150.01 MHz, while a target moved by 1 MHz in the LPF is caught.
- ``check_crossings.py`` first holds ``flow/crossings.csv`` to the specification's crossings. It keeps one capturing flop of each crossing in the bound table of the clock-crossing part, plus the unbounded paths of the clock and reset block, the SPI clock and the credit pad. Each must match a rule, each bounded one must match a rule with a bound of one destination period, and each Gray bus must match a ``synchronizer`` rule, which adds the bit skew bound. ``--rules-only`` stops there, and is how the tests run it in CI. With a routed report it then takes every endpoint whose capturing clock differs from its launching clock and matches it against the rules. A crossing that no rule matches fails. Synchronizer and handshake endpoints must arrive within one period of the destination clock, and the bits of a multi-bit ``sync_bit`` (a Gray pointer) within the shorter of the two periods of each other. Reset paths and the edge clock start signals carry no bound.
- ``check_skew.py`` takes the routed delay from the ECLKSYNCB output to the ODDRX2F of every link pair, which ``flow/edge_delays.py`` reads from nextpnr after routing. It fails unless all 16 pairs hang on one edge clock and their delays lie within the link part's 300 ps window.
- ``placement_png.py`` draws the placed cells on the device grid, coloured by unit.

The interface plan in ``check_pins.py`` is that of the bank plan in the pin part. ``LVDS`` is the device's name for the 2.5 V LVDS25 standard.

===================================================== ========== ========= ==========
Interface (ports)                                     Standard   Banks     Direction
===================================================== ========== ========= ==========
link outputs (``link_data_p``, ``link_clock_p``,      LVDS       6         output
``link_framing_p``)
credit input (``credit_p``)                           LVDS       7         input
SDRAM (``sdram_*``)                                   LVCMOS33   0, 1
host bridge (``bridge_*``)                            LVCMOS33   2, 3
flash (``flash_*``)                                   LVCMOS33   8
oscillator, reset, PROGRAMN, LEDs (``board_clock``,   LVCMOS25   7
``board_reset_n``, ``program_n``, ``led``)
===================================================== ========== ========= ==========

A port that falls in no interface of the plan fails, so a new top-level port needs its interface in the plan first. A new rule in ``flow/crossings.csv`` likewise needs its crossing in the checker's list, and a test fails until it has one.

The tests in ``tests/flow`` also plant every fault that the planted-fault operators can make in the clock and crossing tables (21 and 9 of them) and need each one to fail. The same sweep through the whole flow-check job caught 10 of the 21 clock faults and 4 of the 7 crossing faults before these checks, and catches all of them now. Only the engine and SDRAM rates were caught before, because two tests compare figures printed from those rates. The clock check and the crossing rules run in CI through these tests, on the committed tables.

We ran the pin check alone on every fault of the pin and bank tables as well, in copies with the LPF written again. It fails on all 130 ``io_type`` faults, all 7 ``vccio`` faults and 114 of the 130 ``ball`` faults. The other 16 move a port to a free ball of its own bank and standard (``led[2]``, ``led[4]``, eight SDRAM address and data pins, three bridge control pins), which breaks no rule. Only a pinout frozen at the first release, with the check comparing against it, can catch those.

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

- nextpnr prints hold figures only for violations. The timing report therefore gives no hold slack, only that no hold violation was reported, and beside it the shortest routed register-to-register arrival of each clock as a proxy.
- nextpnr models the dedicated edge clock routing with zero delay. The skew check confirms that all 16 pairs sit on one edge clock in one bank, but its delay figures are the model's, not silicon's.
- The pads are outside nextpnr's timing analysis, so the interface budgets in the pins and link parts are not checked by the flow.
- A port moved to another free ball of its own bank and standard passes the pin check until the pinout is frozen.
- The crossing check sees register-to-register paths only. A crossing into a block RAM port is not a timed path, so the dual-clock FIFOs are covered by their Gray pointer synchronizers.
