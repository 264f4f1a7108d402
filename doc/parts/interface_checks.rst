Interface checks
----------------

Four internal interfaces are checked by checker modules in ``sim/checks``, bound to the RTL module, reading only its ports and written from the specification:

- ``engine_loop_checks`` (``engine_loop``): an assignment is accepted only for a slot whose reader is idle and whose previous done beat has moved, ``slot_busy`` covers a reader that is not idle and a slot owed a done beat, and every ``start`` follows one accepted assignment.
- ``engine_port_checks`` (``engine``): ``slot_busy`` rises two cycles after an assignment beat and holds until two cycles after the done beat, and ``assign_ready`` and ``done_valid`` are low in reset and ``assign_ready`` for two cycles after it.
- ``slot_reader_checks`` (``slot_reader``): ``bits_ready``, ``bits_left`` and ``bits`` against a model of the words written.
- ``beat_port_checks`` (``link_core``): against the headers on ``tx_word``, the beats name the last and abort frames in order, each once, a fence answer follows the beat of every such frame sent before the request rose, and no beat is offered in reset or the cycle after.

A checker samples at the falling edge of the unit's clock and reports with ``$error``, which fails the run. The checkers run in the engine, slot reader and link testbenches and in both builds' ``sim-short``. ``make -C sim/checks plants`` changes one line in a copy of ``rtl`` and counts a plant caught only when the named check fails. It catches 15 of 16 plants, with ``accept_busy_reader`` a known miss. The checkers do not decode the credit line and do not see the first half-cycle of a reset.
