#!/bin/sh
# ooc.sh [OUTPUT-FOLDER]: out-of-context place and route of sdram_unit.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/sdram/ooc}
SEED=${SEED:-1}
mkdir -p "$OUT"

yosys -q -l "$OUT/synth.log" -p "
read_slang $ROOT/rtl/common/*.sv $ROOT/rtl/sdram/sdram_controller.sv $ROOT/rtl/sdram/sdram_readers.sv \
    $ROOT/rtl/sdram/sdram_ring.sv $ROOT/rtl/sdram/sdram_unit.sv $ROOT/rtl/top/reset_copy.sv --top sdram_unit
synth_ecp5 -nowidelut -top sdram_unit -json $OUT/sdram.json
tee -o $OUT/stat.txt stat"

# sdram and bridge at 100 MHz, engine at 90 MHz, each constrained a third above
cat > "$OUT/sdram.sdc" <<SDC
create_clock -period 7.5 -name sdram_clock [get_ports sdram_clock]
create_clock -period 7.5 -name bridge_clock [get_ports bridge_clock]
create_clock -period 8.333 -name engine_clock [get_ports engine_clock]
SDC

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --threads 1 --out-of-context --placer static \
    --seed "$SEED" --json "$OUT/sdram.json" --sdc "$OUT/sdram.sdc" \
    --report "$OUT/report.json" --log "$OUT/pnr.log"
