# Synthesis warnings of the host and SDRAM units, commit 47376b4

Yosys warned that an asynchronous load value was missing for 40 registers of the host and SDRAM units. Each came from an `always_ff` with an asynchronous reset whose reset branch left a data register out. `read_slang` then treats the reset as an enable of that register, which is not what the RTL means and makes the reset a data-path input of the register. We gave every such register a reset value. None of the values is used before the register is loaded again after the reset, so behaviour is unchanged. In `sdram_readers` two of the warnings were block-local variables (`up`, `down`) of the in-flight counters, which now come from an `always_comb`.

```
git archive 47376b4 | tar -x -C export && cd export
make synth pack
```

The run took 11 min 38 s on a loaded machine. The pin check found 130 ports on their balls with no error, and packing passed. The figures before the change are from `make synth` on the tree of 144ad5b.

## Warnings

| Unit, file | 144ad5b | 47376b4 | Registers and fix |
|---|---|---|---|
| `host_bridge` | 1 | 0 | `bridge_data_out` cleared in reset |
| `host_packet` | 4 | 0 | `register_address`, `register_data`, `start_length`, `read_result` cleared |
| `host_registers` | 1 | 0 | `response_data` cleared |
| `host_flash` | 8 | 0 | `shift_out`, `shift_in` of the shifter, `operation`, `address`, `engine_address`, `engine_write_data`, `poll_timer`, `word_count` of the sequencer cleared |
| `sdram_readers` | 10 | 0 | the six `burst_*` outputs, `grant_onehot`, `entry_index` cleared; `up`, `down` moved to an `always_comb` |
| `sdram_ring` | 16 | 0 | `scan`, `record_next`, `record_write_data`, `release_match`, `start_*` (3), `current_*` (3), `done_*` (4), `event_data`, `complete_data` cleared |
| `output_rings` (engine) | 16 | 16 | not changed: block-local `fits`, `level`, `terms` and `level` in two blocks, four engines |
| Total | 56 | 16 | |

```
rtl/engine/output_rings.sv:405:13: warning: asynchronous load value missing for variable '$133.$2.fits'
rtl/engine/output_rings.sv:526:25: warning: asynchronous load value missing for variable '$169.$2.level'
```

The 34 warnings counted at 3f33bbe were fewer because the link had not landed and the ring read sides were removed then.

## Resources

| Resource | 144ad5b | 47376b4 |
|---|---|---|
| LUT4 | 30,678 | 30,210 |
| carry LUT4 | 8,004 | 8,020 |
| distributed RAM LUT4 | 2,772 | 2,772 |
| FF | 27,966 | 27,971 |
| DP16KD | 121 | 121 |
| all LUT4 sites | 41,454 | 41,002 |

47376b4 also contains the SDRAM park of e54c42c. Together the two changes give 468 LUT4 fewer. We did not synthesize them apart, so their shares are not known.

## Clock network delays seen by nextpnr

The I/O budgets of the pins part need to know what nextpnr models of the clock network. A probe design of seven pads from `rtl/top` (bridge data and `rxf_n` with 59 taps, `rd_n`, `flash_miso`, an SDRAM address pin and data pin) on their real balls, clocked from `bridge_clk` on P27, was placed and routed with a post-route script that prints `ctx.getNetinfoRouteDelay` for every user of the clock nets:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf probe.lpf --json probe.json --post-route delays.py
NET $glbnet$bridge_clk$TRELLIS_IO_IN driver $gbuf$bridge_clk$TRELLIS_IO_IN DCCA
    bridge_rxf_n$tr_io$IOL IOLOGIC CLK 0.0
    rd_TRELLIS_FF_Q TRELLIS_FF CLK 0.0
NET bridge_clk$TRELLIS_IO_IN driver bridge_clk$tr_io TRELLIS_IO
    $gbuf$bridge_clk$TRELLIS_IO_IN DCCA CLKI 0.25
```

Every register on the global net sees 0.0 ns, and the timing report lists no path from a pad to its input register. The probe's files were not kept in the repository.

## Not checked

- Timing of the whole design, which needs place and route. The units alone are in the out-of-context records.
- The warnings in `output_rings`, which belong to the engine unit.
