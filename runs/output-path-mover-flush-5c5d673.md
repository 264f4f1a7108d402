# Output path tests after the mover's flush gate (5c5d673)

The output path tests at e17cac6 (run record output-path-tests-e17cac6) found that the frame mover wrote its frame FIFO in the first cycle of `frame_flushing` after a link-domain reset. Its write strobe was a register formed from `frame_flushing` of the cycle before, while the frame FIFO's port table forbids any write while `write_flushing` is high. The FIFO dropped the write, so no frame differed, but every run that met the window failed on the port rule. The mover now gates its registered strobe with `frame_flushing` as it arrives (97e78f1), merged here at c9a280a.

| Command | e17cac6 | 5c5d673 |
|---|---|---|
| `make -C sim/output_path test` | 39 pass, 5 known failures (4 of them the mover's write) | 43 pass, 1 known failure (reader-head-timing) |
| `make -C sim/output_path reset-sweep` | 34 of 40, 6 link-reset seeds listed | 40 of 40 |
| `reset_sweep.sh build/output_path $(seq 1 240)` | 182 of 240 (at 93559ae), 58 link-reset seeds listed | 240 of 240 |
| `make -C sim/first_cycle run` | 91 of 99, 8 known failures | 95 of 99, 4 known failures (frame FIFO head timing and strict) |
| `make -C sim/link test` (with `reset-seeds`) | link runs pass, 8 of 9 seeds, seed 4 listed | link runs pass, 9 of 9 seeds |

The four runs of each list that failed on the write left both known-failure lists at 5c5d673, because a listed run that passes fails the suite. The rows of `planted.py` that touch the rings and mover were checked again, and one row was added now that the link-reset phase runs pass: mover_write_in_flush removes the new gate (`assign frame_write = write_out;`) and fails output_link_phases and output_link_held (`python3 sim/first_cycle/planted.py --only mover_write_in_flush` at a43622a, 2 of 2 runs fail). mover_abort_index_zero and rings_start_lost_in_flush were caught again at 5c5d673.

Still open: `frame_fifo` refuses a read in the three cycles after a head read, a rule that its port table does not give (reader-head-timing, frame_fifo_head_timing, frame_fifo_early, frame_fifo_early_fast_link), and the frame FIFO's status outputs see a far reset up to four edges late (frame_fifo_strict). The full planted lists were not run.
