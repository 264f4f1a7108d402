Planted faults
--------------

Faults are planted in copies of the tree, and a check must fail on each one. ``flow/mutate.py`` draws the lines, picks each line's fault from a fixed list of operators and appends the result to ``tests/mutations/table.csv``. The table is committed before any of its rows is run, and it only grows. ``make mutants`` runs ``python3 flow/mutate.py run``, which fails unless every active row is caught.

Drawing
~~~~~~~

Candidate files are grouped in strata, and each stratum names the check that must catch a fault in it.

========== ======================================================= ==========================================
Stratum    Candidate files                                         Check
========== ======================================================= ==========================================
fifo       ``rtl/common/dc_fifo.sv``                               ``make -C sim/common dc_fifo`` (five runs)
control    ``rtl/control/*.sv``                                    ``make -C sim/control test`` (72 runs)
engine     ``rtl/engine/engine_loop.sv``                           ``sim/engine/run_loop.sh``
pins       ``constraints/pins.csv``, ``constraints/banks.csv``     flow checks
settings   ``constraints/clocks.csv``, ``flow/crossings.csv``      flow checks
========== ======================================================= ==========================================

The flow checks are ``flow/make_lpf.py``, then ``flow/check_pins.py`` on the new LPF against the top-level source, then ``pytest tests/flow``. Constraint faults are planted in the pin, clock and bank tables and the copy regenerates its LPF as ``make`` does, because a fault typed into the LPF alone is always caught by the test that compares the LPF with its tables.

The Makefile is not a candidate, because its settings (seed, nextpnr options, skew window) feed only place and route and the routed checks, which take far longer than CI can give this job.

A draw reads the files at a commit (``--revision``, ``HEAD`` by default) and lists every line on which at least one operator applies. The random generator is seeded with a fixed string, the stratum and the number of rows that the stratum already holds, so the same draw from the same commit gives the same row and a later draw never repeats an earlier one. A line already in the table is never drawn again.

Operators
~~~~~~~~~

=========== ================== ==============================================================================
Operator    Files              Fault
=========== ================== ==============================================================================
condition   RTL                ``==`` and ``!=`` swap, ``<`` becomes ``>=``, ``>`` becomes ``<=`` and back
logic       RTL                ``&&`` and ``||`` swap
constant    RTL                a literal moves by one, within its width for a sized literal, ``'0`` and ``'1``
                               swap
zero        RTL                an operand on a right-hand side or in an ``if`` or ``case`` condition becomes
                               ``'0``
negation    RTL                a ``!`` or ``~`` is dropped
ball        pin table          a port moves to the next ball of the same letter row (``P5`` to ``P6``)
io_type     pin table          ``LVCMOS33`` and ``LVCMOS25`` swap, ``LVDS`` becomes ``LVCMOS25``
vccio       bank table         3.3 V and 2.5 V swap
frequency   clock table        a clock moves by 1 MHz, and its ``FREQUENCY`` line with it
delete      clock, crossing    the row goes, so a ``FREQUENCY`` line or a crossing rule is lost
bound       crossing table     a bounded crossing becomes unbounded (``none``)
=========== ================== ==============================================================================

RTL lines that are comments, declarations without an assignment, assertions, ``translate_off`` regions or lines with a system task or a string are never drawn. Operands inside a concatenation or a select are not zeroed, because ``'0`` is illegal or meaningless there.

Following a line
~~~~~~~~~~~~~~~~

A row keeps the line as drawn, a hash of it with comments and extra blanks removed, and the words of the two code lines above and below. ``run`` finds the line by its hash first and uses the context words when the hash matches more than once. A rewritten or renamed line is taken when it scores at least 0.7 on line and context similarity and at least 0.1 ahead of the next line. A row of a table follows its key (port, bank, clock or crossing kind). A fault that cannot be placed fails the run. ``flow/mutate.py reanchor ID FILE:LINE`` moves the anchor by hand and keeps the row's id and fault.

Running
~~~~~~~

Each check first runs on an unmutated copy, and a check that fails there makes every one of its rows fail the run. Then each row gets its own copy with the one fault planted, and its check runs. A failing check is a catch, unless the simulation binary was never built, which makes the row "not built". A passing check is a miss. A check that runs past 20 minutes fails the run.

A row leaves the run, but not the table, when it is shown equivalent, when it does not build or when its logic is deleted. Its note gives the reason, and a new row is drawn in its stratum.

Results
~~~~~~~

``tests/mutations/table.csv`` holds each row's status and the message of its catch or the reason for its status. The runs are in the planted-fault run record of 419fb14.

=== ================================ ======== =============================================== ==========
Row Line                             Operator Fault                                           Status
=== ================================ ======== =============================================== ==========
M01 ``dc_fifo.sv``, ``if (push)``    zero     the memory write never happens                  caught
M02 ``table_builder.sv``             constant ``begin_cluster`` is 1 in reset                 equivalent
M03 ``engine_loop.sv``               zero     stage 4 takes a zero instead of the LZ77 value  caught
M04 ``pins.csv``, ``link_data_p[6]`` io_type  LVDS becomes LVCMOS25                           caught
M05 ``crossings.csv``, handshake     bound    handshake crossings lose their bound            caught
M06 ``control_parser.sv``            constant ``word_data[31:0]`` becomes ``word_data[32:0]`` caught
M07 ``crossings.csv``, synchronizer  bound    every ``sync_bit`` crossing loses its bound     caught
=== ================================ ======== =============================================== ==========

M02 is equivalent. ``alias_builder`` is held in the same reset as the line (``reset || clear``), and its ``begin_cluster`` branch loads exactly its reset values, so the one extra pulse after reset changes no state.

No clock-table row has been drawn yet, because the settings stratum holds both the clock and the crossing table. The flow tests cover the clock table by planting every frequency and delete fault in it, and the clock check fails on each of the 21.
