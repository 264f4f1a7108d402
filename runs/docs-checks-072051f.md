# Checks behind the document update at 072051f

The documents were brought in line with the merged RTL of the acknowledgement identity, the ring purge, the engine-domain boundary registers and the fetch word copies. Two figures that they now give were run on the merged tree (RTL of 072051f, run at d0bcb28, whose commits after the merge touch documents only), and one check named in them was found not to run.

## First-cycle set

`make -C sim first-cycle`, eleven builds, 90 runs, three at a time:

```
known failure  rings_phases_strict: the link side still reads a ring for up to three link edges after the engine reset asserts, ...
first-cycle: 89 passed, 0 failed, 1 known failures
FAIL rings_phases_strict 3212942: read made 3 link edges into an engine reset
skew_rings_fast_link: ... at most 4 reads made after an engine reset asserted, the last 4 link edges after it; ring_room high at most 0 engine edges into a link reset; ...
rings_far_resets: 20 engine, 20 link, 20 both resets; ... 957 segments whole, 456 cut, ... 0 failures
```

`rings_far_resets` now passes, and `ring_room` is low from the first engine edge of a link reset in every ring sweep. The ring sweeps hold `purge` low, and the `acked*` runs still build the acknowledged-segment FIFO 4 bits wide against the instance's 21.

## Flush-order check

`make -C sim/crossing_proof check` fails on both tasks before any step:

```
base: ERROR: Module `\reset_sync' referenced in module `\flush_handshake' in cell `\write_reset_sync' is not part of the design.
FAIL  any_resets: ERROR, log ../../build/crossing_proof/any_resets.log
FAIL  resets_apart: ERROR, log ../../build/crossing_proof/resets_apart.log
```

`flush_order.sby` reads `sync_bit.sv` and `flush_handshake.sv` only, and `flush_handshake` instantiates `reset_sync` since the far-reset refusal of the rings (a3c7def). The harness connects the unit with `.*` and has no `write_purge` net. Neither was changed here, so the check fails until its file list and harness follow the unit.

## Documents

`python3 -m docutils --report=2` on the specification, interface, unit, verification and format documents gives no message. Before this update the specification failed on a malformed table in the control part's boundary registers. `make test` passes, 432 tests in 77 s, among them `flow/check_flash.py` reading the host part's flash window table.

## Not run

The short top-level tests, the control, ring and link testbenches, the reset sweeps and every place and route. Their figures in the documents are those of the run records that they name.
