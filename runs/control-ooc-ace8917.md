# Control unit out of context with the parse hold and the fence's output_pending wait (ace8917)

The control unit now carries both changes of release 2.1: the parse hold of c6a172f and the fence's wait for each engine's `output_pending` after the hold (6da32ef, with the mark taken only after the hold since f82383b). Each had been timed alone, the parse hold on three seeds of both builds and the fence wait on five shipping seeds. This run times the unit as it is at ace8917, on three seeds of both builds, with the engine clock at 120 MHz, the SDRAM clock at 133.33 MHz and the link clock at 200 MHz:

```
UPGRADE=<0|1> SEED=<n> sh sim/control/ooc_timing.sh build/control-ooc-ace8917-u<0|1>-s<n>
```

| Build | Seed | engine (120) | SDRAM (133.33) | link (200) |
|---|---|---|---|---|
| shipping | 1 | 129.43 | 211.46 | 224.92 |
| shipping | 2 | **119.47** | 196.39 | 221.43 |
| shipping | 3 | 123.76 | 204.33 | 222.97 |
| upgrade | 1 | 122.84 | 160.44 | 208.12 |
| upgrade | 2 | 125.88 | 208.42 | 236.91 |
| upgrade | 3 | 123.49 | 201.61 | 238.15 |

Figures in MHz after routing, the miss in bold. Five of the six runs keep the third of margin on every clock. Shipping seed 2 misses 120 MHz by 0.53 MHz on a scheduler path, from `last_tag` into `pick_tag`, 8.37 ns with 1.44 ns of logic and 6.53 ns of routing. Neither change is on it. The same seed gave 130.29 MHz with the parse hold alone (`runs/control-reader-hold-c6a172f.md`), and the fence wait of 6da32ef gave 119.47 MHz on its seed 3 (`runs/control-fence-ooc-6da32ef.md`), so the unit's margin at 120 MHz is within the spread of the seeds.

No change was made after this run. The whole design closes the engine clock with the unit in it on the committed seeds of both builds (`runs/release-ace8917.md`). Hold was not examined out of context.
