#!/usr/bin/env bash
# Usage: run.sh BUILD_DIR KNOWN_FAILURES RUN...
# A run is BINARY:BENCH:NAME[:+PLUSARG...]; it passes when it exits normally and
# prints "PASS NAME". A run listed in KNOWN_FAILURES must fail.
set -uo pipefail

build=$1
known=$2
shift 2
mkdir -p "$build/logs"

seed=1
for entry in "$@"; do
    while [[ $(jobs -rp | wc -l) -ge ${SIM_JOBS:-3} ]]; do
        wait -n
    done
    IFS=: read -r binary bench name plusargs <<< "$entry"
    seed=$((seed + 1))
    # shellcheck disable=SC2086
    # A run that hangs is stopped after RUN_TIMEOUT seconds and fails.
    timeout "${RUN_TIMEOUT:-900}" "$build/$binary/$binary" +bench="$bench" +name="$name" +verilator+seed+$seed ${plusargs//:/ } \
        > "$build/logs/$name.log" 2>&1 &
done
wait

passed=0
failed=0
expected=0
for entry in "$@"; do
    IFS=: read -r binary bench name plusargs <<< "$entry"
    log=$build/logs/$name.log
    reason=$(awk -v t="$name" '$1 == t { $1 = ""; sub(/^ +/, ""); print }' "$known" 2>/dev/null)
    if grep -q "^PASS $name\$" "$log" && ! grep -q -E "%Error|%Fatal" "$log"; then
        result=pass
    else
        result=fail
    fi
    if [[ -n $reason ]]; then
        if [[ $result == fail ]]; then
            echo "known failure  $name: $reason"
            expected=$((expected + 1))
        else
            echo "FAIL  $name passes but is listed as a known failure"
            failed=$((failed + 1))
        fi
    elif [[ $result == pass ]]; then
        grep -m 1 "^$name: " "$log"
        passed=$((passed + 1))
    else
        echo "FAIL  $name, log $log:"
        grep -m 8 -E "FAIL|%Error|%Fatal" "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "first-cycle: $passed passed, $failed failed, $expected known failures"
[[ $failed -eq 0 ]]
