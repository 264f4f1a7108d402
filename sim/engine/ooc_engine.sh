set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
top=${TOP:-ooc_engine}
# UPGRADE=1 times the upgrade build.
upgrade=${UPGRADE:-0}
build=${BUILD:-$root/build/engine/$top$([ "$upgrade" = 1 ] && echo -upgrade || true)}
seeds=${SEEDS:-1 2 3}
mkdir -p "$build"
cd "$build"

# The loop harness takes only the loop and its tables.
if [ "$top" = ooc_loop ]; then
    sources="$root/rtl/common/reset_sync.sv"
    sources="$sources $root/rtl/engine/engine_loop.sv $root/rtl/engine/engine_tables.sv $root/rtl/engine/engine_multiply.sv"
else
    sources="$root/rtl/common/*.sv $root/rtl/top/reset_copy.sv $root/rtl/link/link_cells.sv $root/rtl/engine/*.sv"
fi

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l synth.log -p "read_slang -v $cells $sources $root/sim/engine/$top.sv --top $top -G UPGRADE_SLOT=$upgrade; \
    synth_ecp5 -nowidelut -top $top -json $top.json; tee -q -o stat.txt stat"

# two seeds at a time
status=0
count=0
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 \
        --json "$top.json" --lpf "$root/sim/engine/$top.lpf" --seed "$seed" \
        --report "report_$seed.json" --log "pnr_$seed.log" > /dev/null 2>&1 &
    count=$((count + 1))
    if [ $((count % 2)) = 0 ]; then
        for job in $(jobs -p); do
            wait "$job" || status=1
        done
    fi
done
for job in $(jobs -p); do
    wait "$job" || status=1
done

for seed in $seeds; do
    echo "seed $seed:"
    grep "Max frequency" "pnr_$seed.log" | tail -3
done
exit $status
