# Planted-fault runs of the drawn table

These notes stood in the planted faults part of the verification notes and were moved here. The table of rows and their results stays in that part.

## Draws and runs

The first five rows were drawn at d509c26 and committed in d8562aa before any run. M06 replaced the equivalent M02. M07 was drawn at 680929a with `python3 flow/mutate.py draw settings` and committed in d03bfbe before its run.

M01 to M06 were judged in one run of all rows on the tree at 419fb14, in which every check passed its baseline. The run took 7 minutes 56 seconds at a machine load of about 12, the control check being the longest (127 s baseline, 129 s mutant).

M04, M05 and M07 were judged again at d03bfbe with `python3 flow/mutate.py run M04 M05 M07 --record`, once the flow checks had changed. The flow checks passed their baseline there (`check_pins` with 0 errors, 23 flow tests) in 5 s, and each mutant took under 6 s.

M06 was judged at d4c93ae with `python3 flow/mutate.py run M06 --record`: the baseline passed 72 of 72 runs in 129 s, and the mutant failed both `short_segments` runs (`ERROR 1 at cycle 3647: image 0: more assignments than segments`).

## Messages of the catches

- M01: `FAIL 325000 read 000000000 expected 000000001`, on the dc_fifo testbench's first read.
- M03: `FAIL cycle 56914: segment 14 token 3: 00000, expected 00002`, at the engine loop testbench's first copied value.
- M04: `check_pins: link_data_p[6]: LVCMOS25, the plan gives the link outputs LVDS` (1 error).
- M05: `check_crossings: FAIL the handshake word crossing has no bound (rule 'handshake' gives 'none')`. Three of the 23 flow tests fail, among them the one on the bad report.
- M07: `the FIFO flush crossing has no bound (rule 'synchronizer' gives 'none')`, with the same three tests failing.

## Why M04 and M05 were missed at 419fb14

Each table was judged only against itself or a neighbour. The pin check now holds every port to the specification's interface plan (standard, banks and, for the link, direction), kept in its own code, the bad crossing report has a handshake endpoint over its bound, the crossing check holds its rules to the specification's crossing list, and a clock check holds the clock table and the LPF to the specification's rates.

## Line following on hand-changed copies

On copies changed by hand, a renamed signal (score 0.83), a rewritten condition and a pin whose ball had changed were followed, and a deleted line and a renamed line that had also moved five lines both failed with "no line like ...".

## Results by commit

The planted faults part of the verification notes held this table and its notes up to 7b49cdf. The part now keeps each row's current status.

| Row | Fault | 419fb14 | d03bfbe | d4c93ae |
|---|---|---|---|---|
| M01 | `dc_fifo.sv`, the memory write never happens | caught | | |
| M02 | `table_builder.sv`, `begin_cluster` is 1 in reset | equivalent | | |
| M03 | `engine_loop.sv`, stage 4 takes a zero instead of the LZ77 value | caught | | |
| M04 | `pins.csv`, `link_data_p[6]` LVDS becomes LVCMOS25 | missed | caught | |
| M05 | `crossings.csv`, handshake crossings lose their bound | missed | caught | |
| M06 | `control_parser.sv`, `word_data[31:0]` becomes `word_data[32:0]` | missed | | caught |
| M07 | `crossings.csv`, every `sync_bit` crossing loses its bound | not drawn | caught | |

M06 sets bit 32 of every full control reader word (valid bytes minus one), so every segment size passes as at least 4 bytes. The `bad_table` sizes also break the offset or end rule and did not catch it. The `short_segments` case breaks the minimum alone and caught it.

M07 was meant to exercise the clock table, but the settings stratum holds both the clock and the crossing table, and the draw fell on the crossing table.
