#!/bin/sh
# reset_sweep.sh BUILD-FOLDER
set -u
build=$1
binary=$build/Vtb_link_rings
rm -rf "$build/sweep"
mkdir -p "$build/sweep"

sweep() {
  kind=$1
  at=$2
  length=$3
  name=$kind-$at-$length
  "$binary" +seed="$at" +"$kind"_reset_at="$at" +reset_length="$length" > "$build/sweep/$name.log" 2>&1
  if ! grep -q "^PASS" "$build/sweep/$name.log"; then
    echo "$name: FAIL"
    grep -m 3 "ERROR\|FAIL" "$build/sweep/$name.log"
  fi
}

# An engine reset and a link reset in each of 24 link cycles in a row, so
# that every framer, sender and ring state meets one. The testbench drives
# the reset without a synchronizer, and one cycle would be high at no edge,
# which reset_sync never gives, so the shortest is two.
for offset in $(seq 0 23); do
  sweep engine $((6000 + offset)) $((offset % 8 + 2)) &
  sweep link $((6000 + offset)) $((offset % 8 + 2)) &
  wait
done

passed=$(grep -l "^PASS" "$build"/sweep/*.log | wc -l)
echo "reset sweep: $passed of 48 runs pass"
[ "$passed" -eq 48 ]
