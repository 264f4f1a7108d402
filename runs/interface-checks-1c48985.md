# Interface checks and their planted faults (1c48985)

The interface checks (checker modules in `sim/checks`, bound into the unit and top-level testbenches) were specified, with their planted faults and limits, in the verification notes until the hand-off cut at 4551104, which left a summary there. The text below is that part unchanged. `make -C sim/checks plants` catches 15 of 16 planted faults at 1c48985, with `accept_busy_reader` a listed miss.

```rst
Interface checks
----------------

The unit testbenches compare tokens and results with the model, which catches a wrong answer but not a port that keeps its rule only by chance of the stimulus. We therefore check four internal interfaces in every run that reaches them, with checker modules in ``sim/checks`` that are bound to the RTL module and read only its ports. They are written from the engine, engine I/O and link parts of the specification, not from the RTL, so they still apply when registers are added inside the units.

A checker samples its ports at the falling edge of the unit's clock, after the rising edge's registers and any asynchronous reset have settled. Some testbenches drive a reset on the falling edge, so a check that the port is closed in reset waits for a second sample of the reset. A violation is reported with ``$error``, which stops the Verilator run with a non-zero status and no ``PASS`` line, so every run script and ``sim/top/run_tests.sh`` report it as a failure without a change of their own.

Checks
~~~~~~

=========================== ================ ===================================================================
Checker                     Bound to         Rules
=========================== ================ ===================================================================
``engine_loop_checks``      ``engine_loop``  An assignment is accepted only for a slot whose reader reports
                                             ``idle`` in that cycle and whose previous done beat moved in an
                                             earlier cycle. ``slot_busy[s]`` is high while reader ``s`` is not
                                             idle and while slot ``s`` is owed a done beat. A reader's ``start``
                                             follows an accepted assignment of its slot, once for each. A done
                                             beat names a slot that holds a segment. Nothing is accepted in
                                             reset.
``engine_port_checks``      ``engine``       ``slot_busy[s]`` is high from two cycles after an assignment beat of
                                             ``s`` until two cycles after the done beat of its segment, and it
                                             rises only two cycles after such a beat. ``assign_ready`` and
                                             ``done_valid`` are low in reset, and ``assign_ready`` stays low in the
                                             two cycles after the reset falls.
``slot_reader_checks``      ``slot_reader``  Against a model of the words written to the FIFO: with
                                             ``bits_ready`` high, at least 33 bits of the segment are written
                                             unless ``last_in`` is high. ``last_in`` comes only after the
                                             segment's last word was written, and ``bits_left`` is then exact
                                             (zero after a turn that consumed past the end). Without ``last_in``,
                                             ``bits_left`` lies between 33 and 64 and does not exceed the bits
                                             written, or reads 64. ``bits`` equals the segment's next 33 bits, with
                                             zeros past its last valid byte. Once ``bits_ready`` is high it stays
                                             high, ``bits_left`` and ``last_in`` are constant from the second cycle
                                             and ``bits`` from the third, until the next ``consume``, ``start`` or
                                             ``finish``, unless ``flushed`` rises.
``beat_port_checks``        ``link_core``    Against the headers on ``tx_word``: the beats name the last and
                                             abort frames in sequence order, each exactly once, and no frame is
                                             sent more than 16 frames past the oldest frame still owed a beat. A
                                             fence answer comes after the beat of every last or abort frame whose
                                             header was sent before the request rose, once per request. A beat on
                                             offer is held unchanged until taken. No beat is offered in reset or
                                             in the first cycle after it.
=========================== ================ ===================================================================

The reader model follows the segment rules of the engine I/O part. A segment's words start at the front of the FIFO, a ``finish`` drops the words up to the segment's last word (also words still to be written), and a segment that reports ``flushed`` is not compared further and drops nothing. After a reset of either domain the model empties and is trusted again once ``write_ready`` has been low and high again, because the write side holds it low through the flush. Segments started before that are not compared.

The beat model counts frames from the link reset, so a fence request that stays up while more than 256 frames are sent keeps its mark. A header whose number lies behind the beats is a copy that started before its acknowledgement and is ignored, because it can leave the sender's eight stages after the beat has moved.

Where the checks run
~~~~~~~~~~~~~~~~~~~~

=============================================== ======================================================================
Run                                             Checkers
=============================================== ======================================================================
``make -C sim/engine test`` (``loop``)          ``engine_loop_checks``
``make -C sim/engine test`` (``engine``)        ``engine_loop_checks``, ``engine_port_checks``, ``slot_reader_checks``
``make -C sim/engine_io slot_reader``           ``slot_reader_checks``
``make -C sim/link test``                       ``beat_port_checks``
``make -C sim/link_rings test``                 ``beat_port_checks``
``make sim-short``, ``make sim-short-upgrade``  all four
=============================================== ======================================================================

The coverage and netlist builds go without them. The planted beat faults of the link suite run with ``+verilator+error+limit+1000``, so that the testbench's own message still comes after the checker's, and the suite reports how often the beat checker fired. The link suite also runs ``beat-stop-reset``, a link reset while a beat is held on the port.

Planted faults
~~~~~~~~~~~~~~

``make -C sim/checks plants`` copies ``rtl`` under ``build/checks/plants``, changes one line in the copy, builds the unit testbench on it with the checkers and runs it. A plant counts as caught only when the run fails and its log holds the named check's message. A line that no longer occurs exactly once fails the target, so a renamed or rewritten line is followed by hand. ``make -C sim/checks plant-NAME`` is the single planted run, which fails when the check catches its fault.

======================= ================== ========================================= =====================================================================
Plant                   Line changed       Fault                                     First report
======================= ================== ========================================= =====================================================================
busy_ignores_reader     ``engine_loop.sv`` busy view without ``!reader_idle``        ``slot_busy`` low while the reader is not idle (``engine_loop_tb``)
busy_without_segment    ``engine_loop.sv`` busy view without the busy bit            ``slot_busy`` low with a segment owed (``engine_loop_tb``)
accept_before_done      ``engine_loop.sv`` ``free`` while its done beat is offered   assignment accepted before the done beat moved (``engine_tb``)
accept_busy_reader      ``engine_loop.sv`` ``free`` ignores the reader               not caught (known miss)
start_unaccepted        ``engine_loop.sv`` ``start`` on ``assign_valid``             start with no accepted assignment
busy_without_slice      ``engine.sv``      ``slot_busy`` without the spare entry     ``slot_busy`` low with a segment owed
reader_tail_bytes       ``slot_reader.sv`` bytes past a last word kept               bits differ from the segment
reader_ready_early      ``slot_reader.sv`` ready on the head word alone              ``bits_ready`` fell with no consume
reader_left_head        ``slot_reader.sv`` head counted when not usable              ``bits_left`` exceeds the bits left
reader_left_head_engine ``slot_reader.sv`` the same, in ``engine_tb``                ``bits_left`` exceeds the bits left
beat_data_frame         ``link_core.sv``   data frames of some segments give beats   beat names another frame
beat_data_frame_top     ``link_core.sv``   the same, in the top-level ``smoke`` test beat whose frame was not sent
beat_twice              ``link_core.sv``   ``beat_seq`` does not move                beat names another frame
beat_withdrawn          ``link_core.sv``   a beat drops without ``acked_ready``      beat withdrawn before it was taken
fence_early             ``link_core.sv``   answer without waiting for beats          fence answer before a beat
beat_in_reset           ``link_core.sv``   reset keeps a beat on offer               beat offered in link reset
======================= ================== ========================================= =====================================================================

The loop accepts on its registered ``free`` vector, which is formed from the next busy bits and the readers' ``idle`` flags, and ``assign_ready`` is the bit of the assigned slot. The plants that changed ``assign_ready`` before now change the line that forms ``free`` and break the same rule. ``accept_before_done`` counts the slot of an offered done beat as free, and ``accept_busy_reader`` leaves the reader out. ``busy_ignores_reader`` stays on the ``slot_busy`` line, which no longer reaches the accept. It passed every run of ``engine_loop_tb`` until the loop check gained the ``slot_busy`` rule, which now reports it. ``busy_without_segment`` drops the busy bit from the same line and shows the rule's other half. The link plants follow the registered beat port. ``beat_twice`` and ``beat_withdrawn`` sit one block deeper, and ``fence_early`` skips the registered ``fence_reached`` test, which now holds the compare of ``beat_seq`` with ``fence_seq``. Its run now sends a fence request every 400 link cycles instead of every 1,500. At 1,500 the early answer of the seed 11 run left out two frames that were built but not yet sent when the request rose, which the checker leaves to ``tb_link``'s own fence check.

``accept_busy_reader`` is a known miss. Every testbench picks a slot by ``slot_busy``, which still includes the reader, and no run presents a queued assignment to a slot whose done beat has moved while its reader still discards.

Limits
~~~~~~

- The beat checker does not decode the credit line, so it does not check that a beat follows the acknowledgement of its frame. ``tb_link`` checks this from the receiver model.
- The fence check covers frames whose header left before the request rose at the port. Frames built but not yet sent then, and the request's two synchronizer cycles, are left to ``tb_link``'s own fence check, which counts builds.
- ``engine_port_checks`` reads only the engine's ports, so it checks that ``slot_busy`` stays high until two cycles after the done beat, but not that it then waits for the reader's ``idle``. The loop check covers the reader side, at acceptance and in the loop's own ``slot_busy``.
- With ``fence_early`` planted, ``tb_link`` passed and the beat checker stayed silent in 7 of 36 runs (seeds 1 to 5 and 11, a request every 400 or 1,500 cycles, ``+acked_rate`` of 20, 60 and 100). An early answer is only seen when the request meets beats still owed.
- The reader model is not compared for segments started between a reset and the end of the FIFO flush, or after ``flushed``.
- The plants are fixed text substitutions. When the other branches rewrite a planted line, the target fails until the plant follows it.
```
