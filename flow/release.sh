#!/usr/bin/env bash
# Release runs of one clean commit: CI first, then the full-size runs side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
summary=$out/summary.md
commit=$(git rev-parse --short HEAD)

# CLEAN CHECKOUT
if [[ -n $(git status --porcelain) ]]; then
    echo "release: the work tree differs from $commit; a release runs from a clean checkout"
    git status --porcelain | head -20
    exit 1
fi

run_step() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    echo "$name $status $(( $(date +%s) - start ))" > "$out/$name.status"
    return $status
}

# The upgrade build's steps are required. A missing target fails its step.
upgrade_step() {
    local name=$1
    if ! grep -qE "^([^#:=]+ )?$name( [^:=]*)?:" Makefile; then
        echo "release: the Makefile has no target $name for the upgrade build" | tee "$out/$name.log"
        echo "$name 2 0" > "$out/$name.status"
        return 2
    fi
    run_step "$name" make "$name"
}

# CI
run_step ci make -k -j4 ci

# FULL-SIZE RUNS
# The flash image needs both builds routed, so it is packed after the seed
# runs of the two builds, which run side by side.
run_step cases make cases
{
    run_step pnr-seeds make pnr-seeds &
    upgrade_step pnr-seeds-upgrade &
    wait
    run_step flash make flash
} &
run_step sim-full make sim-full &
SIM_JOBS=4 upgrade_step sim-full-upgrade &
run_step coverage make coverage &
run_step sim-icarus make sim-icarus &
run_step sim-netlist make sim-netlist &
run_step model make model &
wait

# SUMMARY
steps="ci cases pnr-seeds pnr-seeds-upgrade flash sim-full sim-full-upgrade coverage sim-icarus sim-netlist model"
failed=0
{
    echo "# Release runs of $commit"
    echo
    echo "\`make release\` on $(date -u +%Y-%m-%d), $(git log -1 --format=%H)."
    echo
    echo "| Step | Result | Seconds |"
    echo "|---|---|---|"
    for step in $steps; do
        if [[ ! -f $out/$step.status ]]; then
            echo "| $step | did not run | - |"
            failed=1
            continue
        fi
        read -r _ status seconds < "$out/$step.status"
        if [[ $status -eq 0 ]]; then
            echo "| $step | pass | $seconds |"
        else
            echo "| $step | FAIL (exit $status) | $seconds |"
            failed=1
        fi
    done
    echo
    echo '```'
    grep -h "^release:" "$out"/*.log
    grep -h -E "^top:|^mutate:|passed|^ci:" "$out/ci.log" | tail -8
    grep -h -E "MHz|slack|hold|seed" "$out/pnr-seeds.log" | tail -40
    grep -h -E "MHz|slack|hold|seed" "$out/pnr-seeds-upgrade.log" | tail -40
    grep -h -E "^check_flash:|^pack_flash: FAIL" "$out/flash.log" | tail -6
    grep -h -E "^(pass|FAIL|known)|^top:" "$out/sim-full.log" | tail -12
    grep -h -E "^(pass|FAIL|known)|^top:" "$out/sim-full-upgrade.log" | tail -12
    tail -3 "$out/coverage.log"
    grep -h -E "PASS|FAIL" "$out/sim-icarus.log" | tail -2
    grep -h -E "^(pass|FAIL)|^top:" "$out/sim-netlist.log" | tail -3
    tail -10 "$out/model.log"
    echo '```'
} > "$summary"

cat "$summary"
exit $failed
