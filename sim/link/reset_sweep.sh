#!/bin/sh
# reset_sweep.sh BUILD-FOLDER
set -u
build=$1
binary=$build/Vtb_link
rm -rf "$build/sweep"
mkdir -p "$build/sweep"

sweep() {
  at=$1
  shift
  "$binary" +seed="$at" +segments=20 +link_reset_at="$at" +acked_rate=20 "$@" > "$build/sweep/reset-$at.log" 2>&1
  if ! grep -q "^PASS" "$build/sweep/reset-$at.log"; then
    echo "reset-$at: FAIL"
    grep -m 3 "ERROR\|FAIL" "$build/sweep/reset-$at.log"
  fi
}

# A link reset in each of 32 link cycles in a row, so that every framer and
# sender state meets one, with line errors on every other run.
for offset in $(seq 0 2 31); do
  sweep $((8000 + offset)) &
  sweep $((8001 + offset)) +frame_errors=200 +credit_errors=50 &
  wait
done

passed=$(grep -l "^PASS" "$build"/sweep/reset-*.log | wc -l)
echo "reset sweep: $passed of 32 runs pass"

# An engine-domain reset in each of 32 link cycles in a row, at full load so
# that the framer is in every read state when the FIFOs flush.
engine_sweep() {
  at=$1
  shift
  "$binary" +seed="$at" +segments=20 +write=100 +engine_reset_at="$at" "$@" > "$build/sweep/engine-$at.log" 2>&1
  if ! grep -q "^PASS" "$build/sweep/engine-$at.log"; then
    echo "engine-$at: FAIL"
    grep -m 3 "ERROR\|FAIL" "$build/sweep/engine-$at.log"
  fi
}

for offset in $(seq 0 2 31); do
  engine_sweep $((7000 + offset)) &
  engine_sweep $((7001 + offset)) +engine_reset_cycles=2 +mover_gaps=20 &
  wait
done

engine_passed=$(grep -l "^PASS" "$build"/sweep/engine-*.log | wc -l)
echo "engine reset sweep: $engine_passed of 32 runs pass"
[ "$passed" -eq 32 ] && [ "$engine_passed" -eq 32 ]
