# CI from a fresh clone, commit 80c7e5f

80c7e5f runs the CI steps side by side (`make -k -j4 ci` in `.ci/run`), because the same steps in a row took 1,759 s in the release run of a42a727 (`runs/release-a42a727.md`). The RTL, tests and flow are those of a42a727.

```
git clone /work/main /var/cache/diskos-ans/ci-check
env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run
```

It passed in 716 s (11.9 min), package installs included, on a machine that was also running the release's rate simulations and netlist build.

| Step | Result |
|---|---|
| lint | clean |
| test (pytest) | 376 passed in 51.8 s |
| synth | 43,333 LUT4 sites (51.8%), pins checked: 130 ports, 130 balls, 0 errors |
| pack | passed |
| sim-short | self-tests pass; 10 of 10 top-level tests; first-cycle 68 of 68 |
| mutants | 6 of 6 planted faults caught, 0 problems |

The steps' output now interleaves in the log; each step's own summary line is unchanged.
