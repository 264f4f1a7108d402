#!/usr/bin/env bash
# Usage: fence_run.sh BINARY LOG_DIR TEST...
# Runs each top-level test and reads the fence check's summary. A run
# without its summary line fails, as does a fenced frame with the request up.
set -uo pipefail
binary=$(realpath "$1")
mkdir -p "$2"
log_dir=$(realpath "$2")
shift 2
# The testbench opens its cases from the top of the checkout.
cd "$(dirname "$0")/../.."
status=0
for test in "$@"; do
    while [[ $(jobs -rp | wc -l) -ge ${SIM_JOBS:-2} ]]; do wait -n; done
    ( stdbuf -oL "$binary" +test="$test" +verilator+seed+7 > "$log_dir/$test.log" 2>&1
      echo "exit $?" >> "$log_dir/$test.log" ) &
done
wait
for test in "$@"; do
    log=$log_dir/$test.log
    summary=$(grep -m1 "^fence_checks: " "$log")
    if [[ -z $summary ]]; then
        echo "FAIL  $test: no fence check summary ($(tail -1 "$log"))"
        status=1
    elif grep -q "fence_checks ERROR" "$log"; then
        echo "FAIL  $test: ${summary#fence_checks: }"
        grep -m3 "fence_checks ERROR" "$log"
        status=1
    else
        echo "pass  $test: ${summary#fence_checks: }"
    fi
    grep -q "^PASS tb_top $test" "$log" || echo "      $test: the top-level test itself did not pass ($(grep -m1 -i 'error\|fail' "$log"))"
done
exit $status
