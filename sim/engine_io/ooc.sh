#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/engine_io/ooc}
SEED=${SEED:-1}
mkdir -p "$OUT"

yosys -q -l "$OUT/synth.log" -p "
read_slang $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/dc_fifo.sv \
    $ROOT/rtl/engine/slot_reader.sv $ROOT/rtl/engine/output_rings.sv $ROOT/rtl/engine/frame_mover.sv \
    $ROOT/sim/engine_io/engine_io_ooc.sv --top engine_io_ooc
synth_ecp5 -nowidelut -top engine_io_ooc -json $OUT/engine_io_ooc.json
tee -o $OUT/stat.txt stat"

# engine 90 MHz and sdram 100 MHz, each a third above
cat > "$OUT/clocks.py" <<PY
ctx.addClock("engine_clock", 120.0)
ctx.addClock("sdram_clock", 133.33)
PY

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed "$SEED" --json "$OUT/engine_io_ooc.json" --pre-pack "$OUT/clocks.py" \
    --report "$OUT/report.json" --log "$OUT/pnr.log"
