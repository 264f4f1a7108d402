#!/bin/sh
# ooc.sh [OUTPUT-FOLDER]: out-of-context place and route of link_core with the four frame FIFOs.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/link/ooc}
SEED=${SEED:-1}
mkdir -p "$OUT"

# read_slang does not carry reset_copy's keep_hierarchy attribute, so it is set
# again, which keeps the reset copies apart as in the whole design.
yosys -q -l "$OUT/synth.log" -p "
read_slang $ROOT/rtl/link/link_cells.sv $ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/reset_sync.sv \
    $ROOT/rtl/common/flush_handshake.sv $ROOT/rtl/common/frame_fifo.sv $ROOT/rtl/top/reset_copy.sv \
    $ROOT/rtl/link/link_types.sv $ROOT/rtl/link/link_credit_receiver.sv $ROOT/rtl/link/link_sender.sv \
    $ROOT/rtl/link/link_framer.sv $ROOT/rtl/link/link_core.sv $ROOT/sim/link/link_ooc.sv --top link_ooc
setattr -mod -set keep_hierarchy 1 reset_copy
synth_ecp5 -nowidelut -top link_ooc -json $OUT/link_ooc.json
tee -o $OUT/stat.txt stat"

# link clock 150 MHz and engine clock 90 MHz, each constrained a third above
cat > "$OUT/clocks.py" <<PY
ctx.addClock("link_clock", 200.0)
ctx.addClock("engine_clock", 120.0)
PY

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
    --seed "$SEED" --json "$OUT/link_ooc.json" --pre-pack "$OUT/clocks.py" \
    --report "$OUT/report.json" --detailed-timing-report --log "$OUT/pnr.log"
