#!/bin/sh
# overlap_sweep.sh OUTPUT-PATH-BUILD-FOLDER
# Resets and purges of two kinds close together, on the output path
# testbench with link_core. A run passes only on its PASS line. Runs in
# known_failures.txt must fail with exactly the listed message.
set -u
build=$1
binary=$build/link/Vtb_output_path
known=$(dirname "$0")/known_failures.txt
logs=$build/review
mkdir -p "$logs"
failed=0

run() {
  name=$1
  shift
  if [ ! -x "$binary" ]; then
    echo "$name: FAIL (no binary $binary)"
    failed=1
    return
  fi
  timeout 600 "$binary" "$@" > "$logs/$name.log" 2>&1
  status=$?
  listed=$(awk -F@ -v n="$name" '$1 == n { print $2 }' "$known")
  errors=$(grep "^ERROR" "$logs/$name.log" | sed 's/^ERROR link cycle [0-9]*: //' | sort -u)
  if [ $status -eq 0 ] && grep -q "^PASS" "$logs/$name.log"; then
    if [ -n "$listed" ]; then
      echo "$name: FAIL, passes but is listed as a known failure"
      failed=1
    else
      echo "$name: pass"
    fi
  elif [ -n "$listed" ] && [ "$errors" = "$listed" ]; then
    echo "$name: known failure ($listed)"
  else
    echo "$name: FAIL (exit $status) $(echo "$errors" | head -2 | tr '\n' ' ')"
    failed=1
  fi
}

# ENGINE RESET DURING A LINK RESET, AND THE REVERSE
for k in 0 2 4 6 8 10 14 18 24 30 40 60; do
  run link-then-engine-$k +seed=$((30 + k)) +link_reset_at=6000 +engine_reset_at=$((6000 + k)) +reset_length=3
done
for k in 2 4 6 8 10 14 18 24 30 40; do
  run engine-then-link-$k +seed=$((50 + k)) +engine_reset_at=6000 +link_reset_at=$((6000 + k)) +reset_length=3
done

# PURGE AND LINK RESET, THE RECEIVER HELD BEFORE BOTH
for k in 0 3 6 9 12 20 40 80 200 390; do
  run purge-then-link-$k +seed=$((70 + k)) +purge_at=6000 +link_reset_at=$((6000 + k)) +reset_length=3 \
      +hold_at=4000 +hold_length=3000
done
for k in 3 6 9 12 20 40; do
  run link-then-purge-$k +seed=$((90 + k)) +link_reset_at=6000 +purge_at=$((6000 + k)) +reset_length=3 \
      +hold_at=4000 +hold_length=3000
done

# PURGE AND ENGINE RESET
for k in 0 5 10 20 60 200; do
  run purge-then-engine-$k +seed=$((110 + k)) +purge_at=6000 +engine_reset_at=$((6000 + k)) +reset_length=3
done

# PLANTED FAULT
# The framer's reset frame dropped (the testbench's plant 5) in a run that
# passes without it, so the wrapper is seen to report a failure.
result=$(run planted-purge-then-engine-20 +seed=130 +purge_at=6000 +engine_reset_at=6020 +reset_length=3 +plant=5)
case $result in
  *FAIL*) echo "planted reset frame loss: caught (${result#*: })" ;;
  *) echo "planted reset frame loss: NOT CAUGHT ($result)"; failed=1 ;;
esac

exit $failed
