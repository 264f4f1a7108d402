# Flow check sweeps and the synthesis hierarchy option

These figures stood in the implementation flow notes, from 8a3d438 (the hierarchy option) and acabf5d (the fault sweeps), until the notes were cut to the flow as it runs. The commands below are those the notes give. The exact command lines of the sweeps were not recorded.

## Hierarchy kept through read_slang

`read_slang` flattens the design as it elaborates unless it runs with `--keep-hierarchy`, which dropped the `keep_hierarchy` attribute of the pad modules, so the four `dqm` registers did not pack into their I/O cells. With the option, synthesis took about 20 s longer and gave the same cell counts within 0.1% on the host, SDRAM and control units.

## Fault sweeps of the constraint tables

Every fault that the planted-fault operators can make in the clock and crossing tables was planted, one at a time, and run through the whole flow-check job. Before the clock check and the crossing rule list, the job caught 10 of the 21 clock faults and 4 of the 7 crossing faults. Only the engine and SDRAM rates were caught, because two tests compare figures printed from those rates. With the checks of acabf5d every fault was caught. `pytest tests/flow` now plants these faults itself, and the crossing count has grown with the rule list since.

The pin check alone (`flow/check_pins.py`, in copies with the LPF written again by `flow/make_lpf.py`) was run on every fault of the pin and bank tables:

| Operator | Faults | Caught |
|---|---|---|
| `io_type` | 130 | 130 |
| `vccio` | 7 | 7 |
| `ball` | 130 | 114 |

The 16 ball faults that passed move a port to a free ball of its own bank and standard (`led[2]`, `led[4]`, eight SDRAM address and data pins, three bridge control pins), which breaks no rule. The comparison with the frozen pinout of release 1.0, added to `check_pins.py` later, is the check that catches such a move.

## Not checked

- The whole-job sweep was not repeated after the crossing list grew. `pytest tests/flow` plants the clock and crossing table faults on every run instead.
- The pin check sweep was not repeated after the pinout froze.
