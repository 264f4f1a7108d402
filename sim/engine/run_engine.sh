set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine}
rtl=${RTL_ROOT:-$root/rtl}
mkdir -p "$build/cases"

python3 "$root/sim/engine/engine_cases.py" --out "$build/cases" \
    --codestream $(ls "$root"/tests/cases/*/*.bin) > "$build/cases/summary.txt"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -O2 --top-module engine_tb -Mdir "$build/obj_engine" \
    "$root/sim/engine/engine_tb.sv" "$rtl"/common/*.sv "$rtl"/top/reset_copy.sv "$rtl"/engine/*.sv \
    "$root"/sim/checks/{engine_port_checks,engine_loop_checks,slot_reader_checks}.sv \
    > "$build/verilator_engine.log" 2>&1

runs=(
    "+seed=1"
    "+seed=2 +fetch_rate=100 +read_rate=100"
    "+seed=3 +fetch_rate=10 +read_rate=5"
    "+seed=4 +sdram_reset_at=30000"
    "+seed=5 +sdram_reset_at=200000 +read_rate=30"
    "+seed=6 +queue_rate=30 +assign_rate=80 +done_rate=40"
    "+seed=7 +engine_reset_at=60000"
    "+seed=8 +link_reset_at=100000 +read_rate=60"
    "+seed=9 +sdram_reset_at=100000 +purge=1 +read_rate=20"
    "+seed=10 +sdram_reset_at=250000 +purge=1 +read_rate=5 +link_reset_at=260000"
    "+seed=11 +queue_rate=70 +assign_rate=90 +sdram_reset_at=80000 +queue_reset=1 +purge=1"
    "+seed=12 +queue_rate=70 +assign_rate=90 +done_rate=30 +engine_reset_at=70000"
)
for index in "${!runs[@]}"; do
    "$build/obj_engine/Vengine_tb" +stimulus="$build/cases/stimulus.txt" ${runs[$index]} \
        +verilator+seed+$((index + 1)) > "$build/engine_run_$index.log" 2>&1 &
    if (( index % 2 == 1 )); then wait; fi
done
wait

status=0
for index in "${!runs[@]}"; do
    echo "${runs[$index]}: $(grep -E '^[0-9]+ segments' "$build/engine_run_$index.log")"
    grep '^FAIL' "$build/engine_run_$index.log" | head -5 || true
    grep -q '^PASS' "$build/engine_run_$index.log" || status=1
done
exit $status
