# Seed runs of the registered engine, link, SDRAM and host paths (cdc3139)

cdc3139 merges four changes aimed at the paths that the release of c81682b named: the engine's registered slot-free vector and slot reader flags (`runs/engine-ooc.md`), the link's registered beat port and flat sender word mux (`runs/link-beat-port-c3c1601.md`), the SDRAM and host units' registered decisions (`runs/sdram-host-registered-8e9b0e0.md`) and the table builder's shorter job (`runs/control-ooc.md`, run 25). Both builds were placed and routed on seeds 1 to 6 with the committed flow (layout `link-reset`, static placer, router2, region restore before routing):

```
make build/synth/diskos.json && make -j6 build/pnr/seed{1,2,3,4,5,6}/status
make build/synth-upgrade/diskos.json && make -j6 build/pnr-upgrade/seed{1,2,3,4,5,6}/status \
    PNR_NETLIST=build/synth-upgrade/diskos.json PNR_DIR=build/pnr-upgrade
```

Twelve nextpnr runs shared the machine, so wall times are not given. Placement pictures, one for each netlist: `runs/pnr-sweep-cdc3139.png` (shipping seed 2, the run that closes), `runs/pnr-sweep-fed7aa3-upgrade.png` (upgrade seed 1), `runs/pnr-sweep-e0fe735.png` (shipping seed 1) and `runs/pnr-sweep-d6f896e.png` (shipping seed 3).

| Build | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | Router passes | Every clock |
|---|---|---|---|---|---|---|---|
| shipping | 1 | 96.41 | **140.33** | 121.07 | 104.05 | 143 | misses |
| shipping | 2 | 102.31 | 150.47 | 132.33 | 125.79 | 120 | closes |
| shipping | 3 | 101.45 | **142.07** | 131.32 | 111.76 | 62 | misses |
| shipping | 4 | 96.01 | **135.14** | 122.28 | 120.02 | 97 | misses |
| shipping | 5 | 94.89 | **134.88** | 125.44 | 111.36 | 128 | misses |
| shipping | 6 | **87.90** | **142.19** | 122.91 | 120.16 | 81 | misses |
| upgrade | 1 | 93.56 | **122.90** | 118.75 | 106.39 | 112 | misses |
| upgrade | 2 | 95.08 | **148.83** | 116.18 | 114.94 | 86 | misses |
| upgrade | 3 | 94.35 | **147.86** | 128.90 | 126.10 | 79 | misses |
| upgrade | 4 | **85.08** | 154.13 | 132.49 | 114.25 | 52 | misses |
| upgrade | 5 | 96.28 | **138.03** | 126.57 | 116.06 | 66 | misses |
| upgrade | 6 | **88.62** | **122.13** | 114.61 | 120.53 | 234 | misses |

Figures in MHz after routing, misses in bold. nextpnr reports no hold violation on any run.

Against the release of c81682b, the engine clock now closes on 5 of 6 shipping seeds (94.9 to 102.3 MHz) and 4 of 6 upgrade seeds (93.6 to 96.3 MHz), where the release's RTL closed it on 3 of 5 shipping seeds (`runs/pnr-sweep-4a59ba5.md`) and on none of the 4 upgrade seeds of the release (`runs/release-c81682b.md`). No reader-to-port path is among the worst any more. The SDRAM and bridge clocks close on every run. The link clock is now the limit. It closes on shipping seed 2 and upgrade seed 4 only, so no build closes on two seeds. Its worst paths:

| Run | Worst link path | Total, routing (ns) |
|---|---|---|
| shipping 1, 4, 5; upgrade 1 | engine 1's output rings: `frames_read` into the length LUT RAM and on to `ring_level`, two hops of 26 to 50 tiles | 7.13 to 8.14, 6.0 to 7.0 |
| shipping 6 | rings' `read_clear` into `read_busy` and the frame test | 7.03, 5.74 |
| shipping 3 | framer's `ring` into its context LUT RAM and `index_after` | 7.04, 5.58 |
| upgrade 2, 5 | sender flags into a sender enable, four LUTs with hops of 10 to 14 tiles | 6.72 to 7.25, 5.6 to 6.1 |
| upgrade 3 | acknowledged FIFO's write pointer into its `write_ready` | 6.76, 4.68 |
| upgrade 6 | `link_reset` into the epoch's `reset_seen`, one hop of 53 tiles | 8.19, 7.61 |

The most frequent one is fixed in fed7aa3, where each ring's length memory reads through a copy of its frame count, so the placer can keep the LUT RAM and the count's compare apart.

## Frame count copy for the length memories (fed7aa3)

fed7aa3 gives each ring's length memory a copy of the frame count as its read address, with the same commands on that commit.

| Build | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | Router passes | Every clock |
|---|---|---|---|---|---|---|---|
| shipping | 1 | 97.21 | **112.75** | 106.03 | 116.63 | 53 | misses |
| shipping | 2 | 95.53 | **125.79** | 112.50 | 117.48 | 112 | misses |
| shipping | 3 | **88.62** | **137.16** | 114.09 | **97.43** | 49 | misses |
| shipping | 4 | 95.87 | **131.87** | 125.79 | 116.05 | 95 | misses |
| shipping | 5 | 92.16 | **122.06** | 122.04 | **95.76** | 116 | misses |
| shipping | 6 | **85.60** | **142.05** | 122.26 | 122.68 | 106 | misses |
| upgrade | 1 | 91.33 | **147.41** | 108.50 | 112.12 | 91 | misses |
| upgrade | 2 | 96.18 | **129.15** | 124.64 | 116.09 | 92 | misses |
| upgrade | 3 | 101.85 | **139.80** | 133.87 | 111.73 | 73 | misses |
| upgrade | 4 | 94.14 | **126.90** | 132.24 | **97.90** | 58 | misses |
| upgrade | 5 | **80.63** | **141.00** | 130.19 | 118.92 | 80 | misses |
| upgrade | 6 | 96.91 | **146.33** | 123.27 | 117.47 | 79 | misses |

No seed closes either build. The link clock reached 112.75 to 147.41 MHz. The worst link path still runs through the length memory of engine 1's rings on shipping seeds 1 and 5 (from the copy, 8.87 and 8.19 ns with 7.75 and 7.08 ns of routing), and through the flush state into the same registers on shipping seeds 2, 4 and 6 and upgrade seeds 3 and 5, so the copy moved the long hop from the address to the data side. The engine clock misses on shipping seeds 3 and 6 and upgrade seed 5, now on control scheduler and parser paths (10.3 to 12.4 ns, 8.5 to 10.9 ns of routing), and the bridge clock misses on three runs. c003e0c reverts the copy.

## Registered frame count compare (e0fe735)

e0fe735 forms the rings' frame count compare behind `frame_ok` as a register from the counts after the edge (the Gray decode of the seen count and the incremented read count), on the RTL of cdc3139 otherwise, with the same commands.

| Build | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | Router passes | Every clock |
|---|---|---|---|---|---|---|---|
| shipping | 1 | **89.84** | **130.60** | 118.18 | 113.62 | 151 | misses |
| shipping | 2 | 95.26 | **135.01** | 110.51 | 115.87 | 78 | misses |
| shipping | 3 | 97.30 | **132.68** | 127.11 | 117.12 | 63 | misses |
| shipping | 4 | 98.43 | **133.83** | 111.63 | 117.92 | 76 | misses |
| shipping | 5 | 100.28 | **129.82** | 112.13 | 122.70 | 83 | misses |
| shipping | 6 | **85.90** | **130.14** | 128.49 | 112.78 | 65 | misses |
| upgrade | 1 | 93.74 | **136.63** | 124.67 | 121.32 | 61 | misses |
| upgrade | 2 | 98.12 | **133.32** | 138.68 | 103.23 | 76 | misses |
| upgrade | 3 | **89.68** | **136.56** | **99.99** | **99.97** | 84 | misses |
| upgrade | 4 | **89.71** | **138.39** | 128.50 | 109.57 | 61 | misses |
| upgrade | 5 | **87.39** | **124.60** | 111.98 | 122.87 | 67 | misses |
| upgrade | 6 | **86.32** | **119.46** | 120.76 | 127.58 | 79 | misses |

No seed closes either build, and the link clock fell to 119.46 to 138.39 MHz. The new register is the worst link path on ten of the twelve runs (7.2 to 8.0 ns), because the Gray decode, the count increment and the 7-bit compare make four or five LUT levels, against the two of the compare that it replaced. 8b216d8 reverts it.

## Length memory read a cycle ahead (d6f896e)

d6f896e reads each ring's length memory a cycle ahead, with the frame count after the edge as its address, into a register beside the LUT RAM, on the RTL of cdc3139 otherwise, with the same commands.

| Build | Seed | engine (90) | link (150) | SDRAM (100) | bridge (100) | Router passes | Every clock |
|---|---|---|---|---|---|---|---|
| shipping | 1 | 97.86 | **104.31** | 123.05 | 108.30 | 95 | misses |
| shipping | 2 | 98.37 | **109.16** | 127.06 | 108.57 | 89 | misses |
| shipping | 3 | 98.43 | **145.43** | 117.25 | 108.59 | 106 | misses |
| shipping | 4 | 99.92 | **143.45** | 128.17 | 112.76 | 84 | misses |
| shipping | 5 | 97.47 | **105.60** | 127.71 | 108.48 | 239 | misses |
| shipping | 6 | 94.54 | **121.14** | 124.83 | 107.54 | 79 | misses |
| upgrade | 1 | 92.07 | **132.07** | 114.01 | 118.47 | 58 | misses |
| upgrade | 2 | 90.64 | **146.82** | 118.54 | 119.83 | 57 | misses |
| upgrade | 3 | 90.20 | **117.30** | 126.73 | 109.78 | 75 | misses |
| upgrade | 4 | 91.52 | **136.57** | 117.65 | 105.21 | 104 | misses |
| upgrade | 5 | 97.14 | **126.26** | 123.87 | 110.67 | 120 | misses |
| upgrade | 6 | **89.62** | **135.96** | 131.46 | 103.62 | 113 | misses |

No seed closes either build. The engine clock closes on every shipping seed (94.5 to 99.9 MHz) and five upgrade seeds, but the link clock fell to 104.31 to 146.82 MHz. The new address path is the worst link path on nine of the twelve runs (7.3 to 9.6 ns with 6.4 to 8.7 ns of routing): the rings' `clear_local` flop, which clears all six counts of an engine's rings, reaches every ring's address mux, and the LUT RAMs still sit 30 tiles or more from it. The address after the edge takes the count's clear and increment into the RAM's address, which the old read from the count register did not have. d6f896e is reverted.

## Result

Four netlists of the registered paths, each on seeds 1 to 6, closed every clock on one run of 48 (shipping seed 2 at cdc3139). The engine, SDRAM and bridge clocks are no longer the limit. The link clock is, on paths of the output rings' link side, the framer, the sender and the acknowledged-segment FIFO, with 5 to 9 ns of routing inside the link region. The link with its rings' link sides reaches about 170 to 180 MHz alone, short of the 200 MHz that would leave it a third above its clock (`runs/link-rings-ooc.md`), so whole-design closure at 150 MHz depends on the seed. The head keeps the RTL of cdc3139.
