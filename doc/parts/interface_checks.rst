Interface checks
----------------

The unit testbenches compare tokens and results with the model, which catches a wrong answer but not a port that keeps its rule only by chance of the stimulus. Four internal interfaces are therefore checked in every run that reaches them, by checker modules in ``sim/checks`` that are bound to the RTL module and read only its ports. They are written from the specification, not from the RTL. A checker samples at the falling edge of the unit's clock and reports with ``$error``, which fails the run without a ``PASS`` line.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound to
     - Rules
   * - ``engine_loop_checks``
     - ``engine_loop``
     - An assignment is accepted only for a slot whose reader reports ``idle`` in that cycle and whose previous done beat moved in an earlier cycle. ``slot_busy[s]`` is high while reader ``s`` is not idle and while slot ``s`` is owed a done beat. A reader's ``start`` follows an accepted assignment of its slot, once for each. A done beat names a slot that holds a segment. Nothing is accepted in reset.
   * - ``engine_port_checks``
     - ``engine``
     - ``slot_busy[s]`` is high from two cycles after an assignment beat of ``s`` until two cycles after the done beat of its segment, and it rises only two cycles after such a beat. ``assign_ready`` and ``done_valid`` are low in reset, and ``assign_ready`` stays low in the two cycles after the reset falls.
   * - ``slot_reader_checks``
     - ``slot_reader``
     - Against a model of the words written to the FIFO: with ``bits_ready`` high, at least 33 bits of the segment are written unless ``last_in`` is high. ``last_in`` comes only after the segment's last word was written, and ``bits_left`` is then exact (zero after a turn that consumed past the end). Without ``last_in``, ``bits_left`` lies between 33 and 64 and does not exceed the bits written, or reads 64. ``bits`` equals the segment's next 33 bits, with zeros past its last valid byte. Once ``bits_ready`` is high it stays high, ``bits_left`` and ``last_in`` are constant from the second cycle and ``bits`` from the third, until the next ``consume``, ``start`` or ``finish``, unless ``flushed`` rises.
   * - ``beat_port_checks``
     - ``link_core``
     - Against the headers on ``tx_word``: the beats name the last and abort frames in sequence order, each exactly once, and no frame is sent more than 16 frames past the oldest frame still owed a beat. A fence answer comes after the beat of every last or abort frame whose header was sent before the request rose, once per request. A beat on offer is held unchanged until taken. No beat is offered in reset or in the first cycle after it.

The checkers run in ``make -C sim/engine test``, ``make -C sim/engine_io slot_reader``, ``make -C sim/link test``, ``make -C sim/link_rings test`` and both builds' ``sim-short``, and not in the coverage and netlist builds.

``make -C sim/checks plants`` changes one line in a copy of ``rtl``, builds the unit testbench on it with the checkers and counts a plant caught only when the run fails with the named check's message. It catches 15 of 16 plants on ``engine_loop.sv``, ``engine.sv``, ``slot_reader.sv`` and ``link_core.sv``. ``accept_busy_reader`` (``free`` ignores the reader) is a known miss, because every testbench picks a slot by ``slot_busy`` and no run presents a queued assignment to a slot whose done beat has moved while its reader still discards. A line that no longer occurs exactly once fails the target, so a rewritten line is followed by hand.

The checkers leave out the credit line (``tb_link`` checks that a beat follows its acknowledgement), frames built but not yet sent at a fence request, the reader's ``idle`` at the engine ports, and the first half-cycle of a reset. With ``fence_early`` planted, ``tb_link`` and the beat checker passed 7 of 36 runs (seeds 1 to 5 and 11, a request every 400 or 1,500 cycles, ``+acked_rate`` of 20, 60 and 100), because an early answer shows only when a request meets beats still owed.
