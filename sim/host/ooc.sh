#!/bin/sh
# ooc.sh [OUTPUT-FOLDER]: out-of-context place and route of host_unit (SEED, UPGRADE_SLOT).
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/host/ooc}
SEED=${SEED:-1}
UPGRADE_SLOT=${UPGRADE_SLOT:-0}
mkdir -p "$OUT"

yosys -q -l "$OUT/synth.log" -p "
read_slang $ROOT/rtl/common/*.sv $ROOT/rtl/host/counter_snapshot.sv $ROOT/rtl/host/host_bridge.sv \
    $ROOT/rtl/host/host_packet.sv $ROOT/rtl/host/host_registers.sv $ROOT/rtl/host/host_flash.sv \
    $ROOT/rtl/host/host_unit.sv --top host_unit -G UPGRADE_SLOT=$UPGRADE_SLOT
synth_ecp5 -nowidelut -top host_unit -json $OUT/host.json
tee -o $OUT/stat.txt stat"

# bridge and sdram at 100 MHz, engine at 90 MHz, link at 150 MHz, each constrained a third above
cat > "$OUT/host.sdc" <<SDC
create_clock -period 7.5 -name bridge_clock [get_ports bridge_clock]
create_clock -period 7.5 -name sdram_clock [get_ports sdram_clock]
create_clock -period 8.333 -name engine_clock [get_ports engine_clock]
create_clock -period 5.0 -name link_clock [get_ports link_clock]
SDC

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --threads 1 --out-of-context --placer static \
    --seed "$SEED" --json "$OUT/host.json" --sdc "$OUT/host.sdc" \
    --report "$OUT/report.json" --log "$OUT/pnr.log"
