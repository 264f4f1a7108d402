set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine}
rtl=${RTL_ROOT:-$root/rtl}
floor=${RATE_FLOOR:-990}

for case in dense_rows dense_bands; do
    python3 "$root/sim/engine/engine_cases.py" --out "$build/rate/$case" --cases $case
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -O2 --top-module engine_tb -Mdir "$build/obj_rate" \
    "$root/sim/engine/engine_tb.sv" "$rtl"/common/*.sv "$rtl"/top/reset_copy.sv "$rtl"/engine/*.sv \
    > "$build/verilator_rate.log" 2>&1

# Link, done and assignment always ready. Fetch words go in at full rate,
# from the assignment on or, with prefetch, already behind the slot's
# previous segment.
full="+fetch_rate=100 +read_rate=100 +done_rate=100 +assign_rate=100 +rate_floor=$floor"
runs=(
    "dense_rows"
    "dense_rows +prefetch=1"
    "dense_bands"
    "dense_bands +prefetch=1"
)
for index in "${!runs[@]}"; do
    set -- ${runs[$index]}
    "$build/obj_rate/Vengine_tb" +stimulus="$build/rate/$1/stimulus.txt" +seed=1 $full "${@:2}" \
        > "$build/rate_$index.log" 2>&1 &
    if (( index % 2 == 1 )); then wait; fi
done
wait

status=0
for index in "${!runs[@]}"; do
    echo "${runs[$index]}:"
    sed -n '/^turns with/,/^tokens per turn/p' "$build/rate_$index.log"
    grep '^FAIL' "$build/rate_$index.log" | head -5 || true
    grep -q '^PASS' "$build/rate_$index.log" || status=1
done
exit $status
