set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine}
rtl=${RTL_ROOT:-$root/rtl}
mkdir -p "$build/cases"

python3 "$root/sim/engine/engine_cases.py" --out "$build/cases" \
    --codestream $(ls "$root"/tests/cases/*/*.bin) > "$build/cases/summary.txt"

verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -O2 --top-module engine_loop_tb -Mdir "$build/obj_loop" \
    "$root/sim/engine/engine_loop_tb.sv" "$root/sim/checks/engine_loop_checks.sv" \
    "$rtl/engine/engine_loop.sv" "$rtl/engine/engine_tables.sv" "$rtl/engine/engine_multiply.sv" \
    > "$build/verilator_loop.log" 2>&1

runs=(
    "+seed=1"
    "+seed=2 +fetch_rate=100 +room_rate=100"
    "+seed=3 +fetch_rate=15 +room_rate=60"
    "+seed=4 +flush_all_at=40000"
    "+seed=5 +flush_all_at=150000"
    "+seed=6 +flush_at=20000"
    "+seed=7 +flush_at=300000 +room_rate=80"
)
for index in "${!runs[@]}"; do
    "$build/obj_loop/Vengine_loop_tb" +stimulus="$build/cases/stimulus.txt" ${runs[$index]} \
        +verilator+seed+$((index + 1)) > "$build/loop_run_$index.log" 2>&1 &
    if (( index % 3 == 2 )); then wait; fi
done
wait

status=0
for index in "${!runs[@]}"; do
    echo "${runs[$index]}: $(grep -E '^[0-9]+ segments' "$build/loop_run_$index.log")"
    grep '^FAIL' "$build/loop_run_$index.log" | head -5 || true
    grep -q '^PASS' "$build/loop_run_$index.log" || status=1
done
exit $status
