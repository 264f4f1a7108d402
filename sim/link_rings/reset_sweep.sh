#!/bin/sh
# reset_sweep.sh BUILD-FOLDER
# An engine reset and a link reset asserted in each of 24 link cycles in a
# row, so that every framer, sender and ring state meets them, held from 2 to
# 9 link cycles. Each run checks its tokens against the model as the suite's
# runs do. The testbench drives the reset without a synchronizer, and a reset
# of one cycle is not high at any edge, which reset_sync never gives.
set -u
build=$1
binary=$build/Vtb_link_rings
mkdir -p "$build/sweep"
failed=0
runs=0

sweep() {
  kind=$1
  at=$2
  length=$3
  name=$kind-$at-$length
  runs=$((runs + 1))
  "$binary" +seed="$at" +"$kind"_reset_at="$at" +reset_length="$length" > "$build/sweep/$name.log" 2>&1
  if ! grep -q "^PASS" "$build/sweep/$name.log"; then
    echo "$name: FAIL"
    grep -m 3 "ERROR\|FAIL" "$build/sweep/$name.log"
    failed=$((failed + 1))
  fi
}

for offset in $(seq 0 23); do
  sweep engine $((6000 + offset)) $((offset % 8 + 2)) &
  sweep link $((6000 + offset)) $((offset % 8 + 2)) &
  wait
done

passed=$(grep -l "^PASS" "$build"/sweep/*.log | wc -l)
echo "reset sweep: $passed of 48 runs pass"
[ "$passed" -eq 48 ]
