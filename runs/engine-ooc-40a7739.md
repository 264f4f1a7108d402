# One engine out of context with slot pre-assignment (40a7739)

The engine now holds a next-assignment register per slot, an offer register and its choice, and the slot reader's `start_cut` input. We timed it in the engine harness as at 97e78f1, engine clock constrained at 120 MHz and SDRAM clock at 133 MHz, a third above 90 and 100 MHz:

```
BUILD=build/ooc-40a7739    UPGRADE=0 bash sim/engine/ooc_engine.sh
BUILD=build/ooc-40a7739-up UPGRADE=1 bash sim/engine/ooc_engine.sh
```

Both builds ran side by side in a detached checkout of 40a7739, each two seeds at a time, beside a ten-run layout sweep. Post-route MHz from `report_<seed>.json`, 97e78f1 from `runs/engine-outpath-ooc-97e78f1.md`:

| Build | Seed | engine 97e78f1 | engine 40a7739 | sdram 40a7739 |
|---|---|---|---|---|
| shipping | 1 | 128.30 to 137.21 over seeds 1 to 3 | 135.23 | 172.68 |
| shipping | 2 | | 130.33 | 178.54 |
| shipping | 3 | | 131.10 | 158.60 |
| upgrade | 1 | 128.14 to 135.10 over seeds 1 to 3 | 137.34 | 170.27 |
| upgrade | 2 | | 127.89 | 173.46 |
| upgrade | 3 | | 133.05 | 169.72 |

Every run keeps the third of margin on both clocks. In the whole design the new choice-to-offer path is the engine clock's worst on upgrade seed 4 of the 40a7739 sweep (`core.engines[1].engine.choice` at (99,42) to `offer` at (61,44), 11.17 ns with 9.14 ns of routing), because the placer spreads the next registers between the control unit and the loop (`runs/pnr-sweep-40a7739.md`).
