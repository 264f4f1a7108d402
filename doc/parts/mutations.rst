Planted faults
--------------

Faults are planted in copies of the tree, and a check must fail on each one. ``flow/mutate.py`` draws the lines, picks each line's fault from a fixed list of operators and appends the result to ``tests/mutations/table.csv``, which is committed before any of its rows is run and only grows. ``make mutants`` runs ``python3 flow/mutate.py run``, which fails unless every active row is caught.

.. list-table::
   :header-rows: 1

   * - Stratum
     - Candidate files
     - Check
   * - fifo
     - ``rtl/common/dc_fifo.sv``
     - ``make -C sim/common dc_fifo`` (five runs)
   * - control
     - ``rtl/control/*.sv``
     - ``make -C sim/control test`` (72 runs)
   * - engine
     - ``rtl/engine/engine_loop.sv``
     - ``sim/engine/run_loop.sh``
   * - pins
     - ``constraints/pins.csv``, ``constraints/banks.csv``
     - flow checks
   * - settings
     - ``constraints/clocks.csv``, ``flow/crossings.csv``
     - flow checks

The flow checks are ``flow/make_lpf.py``, then ``flow/check_pins.py`` on the new LPF, then ``pytest tests/flow``. Constraint faults are planted in the pin, clock and bank tables and the copy regenerates its LPF as ``make`` does. The Makefile is not a candidate, because its settings feed only place and route.

A draw reads the files at a commit and lists every line on which at least one operator applies. The random generator is seeded with a fixed string, the stratum and the number of rows that the stratum already holds, so a later draw never repeats an earlier one. The operators change a condition (``==`` and ``!=``, ``<`` and ``>=``), swap ``&&`` and ``||``, move a literal by one, zero an operand, drop a negation, move a port to the next ball, swap I/O types or bank voltages, move a clock by 1 MHz, delete a clock or crossing row, or make a bounded crossing unbounded. A row keeps the line as drawn with a hash and the words of the lines around it, and ``run`` follows a rewritten or renamed line by its similarity to them. A fault that cannot be placed fails the run. A row leaves the run, but not the table, when it is shown equivalent, does not build or its logic is deleted, and a new row is drawn in its stratum.

Each check first runs on an unmutated copy, and a check that fails there fails every one of its rows. A check that runs past 20 minutes fails the run. The runs are in the planted-fault run record of 419fb14.

=== ================================ ======== =============================================== ========
Row Line                             Operator Fault                                           Status
=== ================================ ======== =============================================== ========
M01 ``dc_fifo.sv``, ``if (push)``    zero     the memory write never happens                  caught
M02 ``table_builder.sv``             constant ``begin_cluster`` is 1 in reset                 equivalent
M03 ``engine_loop.sv``               zero     stage 4 takes a zero instead of the LZ77 value  caught
M04 ``pins.csv``, ``link_data_p[6]`` io_type  LVDS becomes LVCMOS25                           caught
M05 ``crossings.csv``, handshake     bound    handshake crossings lose their bound            caught
M06 ``control_parser.sv``            constant ``word_data[31:0]`` becomes ``word_data[32:0]`` caught
M07 ``crossings.csv``, synchronizer  bound    every ``sync_bit`` crossing loses its bound     caught
=== ================================ ======== =============================================== ========

M02 is equivalent: ``alias_builder`` is held in the same reset as the line, and its ``begin_cluster`` branch loads exactly its reset values. No clock-table row has been drawn yet. The flow tests plant every frequency and delete fault in the clock table, and the clock check fails on each of the 21.
