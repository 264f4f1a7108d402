Planted faults
--------------

Faults are planted in copies of the tree, and a check must fail on each one. ``flow/mutate.py`` draws lines in five strata (``dc_fifo.sv`` checked by ``make -C sim/common dc_fifo``, ``rtl/control`` by the control testbench, ``engine_loop.sv`` by ``sim/engine/run_loop.sh``, and the pin, bank, clock and crossing tables by the flow checks), picks each line's fault from a fixed list of operators (condition, logic, constant, zero, negation, ball, I/O type, VCCIO, frequency, row deletion, lost bound) and appends the row to ``tests/mutations/table.csv``, which is committed before any of its rows is run and only grows. The generator is seeded with a fixed string, the stratum and the rows it already holds, so a later draw never repeats an earlier one. A row follows its line by a hash and the words of the lines around it, and a fault that cannot be placed fails the run. A row leaves the run, but not the table, when it is shown equivalent, does not build or its logic is deleted, and a new row is drawn in its stratum.

``make mutants`` runs each check on an unmutated copy first and then each row in its own copy, and fails unless every active row is caught within 20 minutes. Of rows M01 to M07, six are caught and M02 is equivalent, because ``alias_builder`` is held in the same reset as the line and its ``begin_cluster`` branch loads exactly its reset values (planted-fault run record of 419fb14). No clock-table row has been drawn yet, and the flow tests plant every frequency and delete fault in the clock table instead.
