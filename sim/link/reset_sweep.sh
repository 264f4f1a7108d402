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
[ "$passed" -eq 32 ]
