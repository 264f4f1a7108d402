# Top-level short tests on the joined output path

The first top-level runs with the engine-side rings and mover, the frame FIFOs and the new framer together, at 022ee6f.

```
make -C sim $PWD/build/sim/top/tb_top
SIM_JOBS=2 sim/top/run_tests.sh build/sim/top/tb_top build/sim/top/logs sim/top/known_failures.txt smoke resets link_errors
```

The receiver model of this tree does not know the reset frame. The same tests were therefore run a second time on a scratch copy of 022ee6f outside the repository, with a receiver model that ends every open segment at a reset frame, and link_errors once more on a scratch copy of main.

## Results

| Test | 022ee6f | 022ee6f, receiver with the reset frame | main |
|---|---|---|---|
| smoke | pass (9 s) | not run | not run |
| resets | fails, `link_receiver: reserved frame kind` (3 times) and two follow-on errors | pass (44 s) | not run |
| link_errors | fails, 2 segments match no expected image | fails, the same 2 | pass (23 s) |

```
ERROR scoreboard: link image 6 segment 0 (gx 0 gy 0 plane 1) matches no expected image at 1194594964
ERROR scoreboard: link image 6 segment 1 (gx 0 gy 0 plane 0) matches no expected image at 1194614964
```

## Cause of the link_errors failure

A further scratch run printed each unmatched record and the expected segments at its position:

```
DEBUG record epoch 2 ended_by abort frames 1 tokens 0 result 3 aborted 1
DEBUG pending high_entropy/0 at link reset link -2 closed 0
DEBUG   same position segment 0 seen 1 tokens 4096
```

Both records are abort frames of the new epoch, without tokens, for two segments of the image sent just before the test's link reset. The receiver had already ended both segments at the new epoch, and the scoreboard had taken those records. The engine side cuts every open segment when its FIFO flushes and closes each with an abort frame in the new epoch, as the specification's link-domain reset says, so a cut segment now gives two records at the receiver. Before the output path change the link's framer lost its per-ring context at the link reset and sent no such frame.

The scoreboard needs to accept an abort-only record for a segment of a touched image that the epoch has already ended. The link testbench accepts exactly that record and counts it (`aborts after an epoch`).

## Not run

The other short tests, the upgrade build's tests, the boot and first-cycle tests, and the full-length runs were not run on the joined design.
