#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/control/ooc}
SEED=${SEED:-1}
# UPGRADE=1 times the upgrade build.
UPGRADE=${UPGRADE:-0}
mkdir -p "$OUT"

yosys -q -l "$OUT/synth.log" -p "
read_slang $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/dc_fifo.sv $ROOT/rtl/top/reset_copy.sv \
    $ROOT/rtl/control/alias_builder.sv $ROOT/rtl/control/table_builder.sv \
    $ROOT/rtl/control/control_parser.sv $ROOT/rtl/control/control_scheduler.sv \
    $ROOT/rtl/control/control_unit.sv --top control_unit -G UPGRADE_SLOT=$UPGRADE
synth_ecp5 -nowidelut -top control_unit -json $OUT/control_unit.json
tee -o $OUT/stat.txt stat"

# engine 90, sdram 100 and link 150 MHz, each a third above
cat > "$OUT/clocks.py" <<PY
ctx.addClock("engine_clock", 120.0)
ctx.addClock("sdram_clock", 133.33)
ctx.addClock("link_clock", 200.0)
PY

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed "$SEED" --json "$OUT/control_unit.json" --pre-pack "$OUT/clocks.py" \
    --report "$OUT/report.json" --detailed-timing-report --log "$OUT/pnr.log"
