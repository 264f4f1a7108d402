#!/usr/bin/env bash
# Usage: run_tests.sh BINARY LOG_DIR KNOWN_FAILURES TEST[:+PLUSARG[:+PLUSARG]]...
# A known failure names the test or its log name (rate_sparse_p1 for rate:+select=sparse_p1).
# SIM_JOBS (default 3) tests run at once. A run takes seed 7 unless its
# entry gives +verilator+seed+N.
set -uo pipefail

binary=$1
log_dir=$2
known=$3
shift 3
mkdir -p "$log_dir"
jobs=${SIM_JOBS:-3}

log_name() {
    echo "$1" | sed 's/+select=//; s/[^A-Za-z0-9_]\+/_/g; s/_cases_.*//'
}

# RUN
for entry in "$@"; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        wait -n
    done
    test=${entry%%:*}
    plusargs=""
    [[ $entry == *:* ]] && plusargs=${entry#*:}
    plusargs=${plusargs//:/ }
    seed=+verilator+seed+7
    [[ $plusargs == *+verilator+seed+* ]] && seed=""
    log=$log_dir/$(log_name "$entry").log
    (
        start=$(date +%s)
        # Line buffering keeps the log whole when a run is cut short.
        # shellcheck disable=SC2086
        stdbuf -oL "$binary" +test="$test" $seed $plusargs > "$log" 2>&1
        echo "exit $? seconds $(( $(date +%s) - start ))" >> "$log"
    ) &
done
wait

# RESULTS
passed=0
failed=0
expected=0
for entry in "$@"; do
    test=${entry%%:*}
    log=$log_dir/$(log_name "$entry").log
    seconds=$(awk '/^exit / { print $4 }' "$log")
    if grep -q "^exit 0 " "$log" && grep -q "^PASS tb_top $test" "$log"; then
        result=pass
    else
        result=fail
    fi
    reason=$(awk -v t="$test" -v n="$(log_name "$entry")" '$1 == t || $1 == n { $1 = ""; sub(/^ +/, ""); print }' \
        "$known" 2>/dev/null)
    if [[ -n $reason ]]; then
        if [[ $result == fail ]]; then
            echo "known failure  $test (${seconds} s): $reason"
            expected=$((expected + 1))
        else
            echo "FAIL  $test passes but is listed as a known failure; remove it from $known"
            failed=$((failed + 1))
        fi
    elif [[ $result == pass ]]; then
        echo "pass  $test (${seconds} s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $test (${seconds} s), log $log:"
        grep -m 8 -E "ERROR|FAIL|Error|Fatal" "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "known failures: $expected"
echo "top: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
