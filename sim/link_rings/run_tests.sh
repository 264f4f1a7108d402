#!/bin/sh
# run_tests.sh BUILD-FOLDER
set -u
build=$1
binary=$build/Vtb_link_rings
failed=0

run() {
  name=$1
  shift
  "$binary" "$@" > "$build/$name.log" 2>&1
  if grep -q "^PASS" "$build/$name.log"; then
    echo "$name: pass ($(grep '^segments' "$build/$name.log" | cut -d';' -f1); $(grep '^rate' "$build/$name.log" | cut -d';' -f1); $(grep '^tokens a frame' "$build/$name.log" | cut -d, -f2))"
  else
    echo "$name: FAIL"
    grep -m 5 "ERROR\|FAIL" "$build/$name.log"
    failed=1
  fi
}

run basic +seed=1 +frames=$build/basic.frames +segment_list=$build/basic.segments
run one-engine +seed=2 +engines=1 +segments=40
run slow-receiver +seed=3 +consume=2 +segments=6
run credit-pauses +seed=4 +credit_jitter=3 +credit_gap_at=3000 +credit_gap=700 +credit_gap_every=2500
run line-errors +seed=5 +frame_errors=300 +credit_errors=100
run engine-stalls +seed=6 +stalls=20 +stall_turns=300 +pause=400 +bubbles=40
run other-clocks +seed=8 +engine_period=11.7391 +link_period=6.50117
run engine-rate +seed=9 +bubbles=0 +pause=1 +fixed=2000 +segments=4
run link-rate +seed=10 +bubbles=0 +pause=1 +fixed=2016 +segments=4 +engine_period=5.01
run sparse-rate +seed=16 +bubbles=0 +pause=1 +fixed=256 +other=168 +segments=16 +engine_period=5.01
run sparse-256 +seed=17 +bubbles=0 +pause=1 +fixed=256 +segments=16 +engine_period=5.01
run sparse-168 +seed=18 +bubbles=0 +pause=1 +fixed=168 +segments=16 +engine_period=5.01
run sparse-engines +seed=19 +bubbles=0 +pause=1 +fixed=256 +other=168 +segments=16
run engine-reset +seed=12 +engine_reset_at=6000
run engine-reset-slow +seed=14 +engine_reset_at=9000 +consume=3 +reset_length=40
run link-reset +seed=13 +link_reset_at=6000
run link-reset-errors +seed=15 +link_reset_at=12000 +frame_errors=200 +credit_jitter=3
run everything +seed=11 +credit_gap_at=4000 +credit_gap=600 +credit_gap_every=3100 \
    +frame_errors=100 +stalls=10 +bubbles=20 +pause=100 +segments=16 +consume=4

# The block RAMs as DP16KD instances with output registers.
binary=$build/primitive/Vtb_link_rings
run primitive-basic +seed=1 +frames=$build/primitive-basic.frames
run primitive-engine-reset +seed=12 +engine_reset_at=6000
if cmp -s "$build/basic.frames" "$build/primitive-basic.frames"; then
  echo "primitive frames: identical to the behavioral run"
else
  echo "primitive frames: DIFFER from the behavioral run"
  failed=1
fi
binary=$build/Vtb_link_rings

# The frames of the basic run, bit for bit against the Python model.
if python3 ../link/check_frames.py "$build/basic.segments" "$build/basic.frames" > "$build/basic-frames.log"; then
  echo "basic frames: pass ($(tail -1 "$build/basic-frames.log"))"
else
  echo "basic frames: FAIL ($(tail -1 "$build/basic-frames.log"))"
  failed=1
fi

# Checks that must fail: a token changed on its way into a ring, and
# ring_level tied to its maximum as an unconnected port leaves it.
"$binary" +seed=1 +plant=1 > "$build/planted.log" 2>&1
if grep -q "segment 0: token 0 is" "$build/planted.log" && ! grep -q "^PASS" "$build/planted.log"; then
  echo "planted token: caught"
else
  echo "planted token: NOT CAUGHT"
  failed=1
fi

"$binary" +seed=1 +tied=1 > "$build/tied.log" 2>&1
if grep -q "read of empty ring" "$build/tied.log" && ! grep -q "^PASS" "$build/tied.log"; then
  echo "ring_level tied high: caught ($(grep -c '^ERROR' "$build/tied.log") errors shown, first: $(grep -m1 '^ERROR' "$build/tied.log" | cut -d: -f2-))"
else
  echo "ring_level tied high: NOT CAUGHT"
  failed=1
fi

# Entry order: one entry of engine 0 skipped at the ring, and the framer
# taking a ring again before the ring's status counts its reads.
"$binary" +seed=1 +plant_skip=3000 > "$build/skip.log" 2>&1
if grep -q "ring [0-5] read at" "$build/skip.log" && ! grep -q "^PASS" "$build/skip.log"; then
  echo "planted skipped entry: caught ($(grep -m1 '^ERROR' "$build/skip.log" | cut -d: -f2-))"
else
  echo "planted skipped entry: NOT CAUGHT"
  failed=1
fi

"$binary" +seed=16 +bubbles=0 +pause=1 +fixed=256 +other=168 +segments=4 +engine_period=5.01 +plant_settle=1 \
    > "$build/settle.log" 2>&1
if grep -q "read of empty ring\|read at\|reached the framer" "$build/settle.log" && ! grep -q "^PASS" "$build/settle.log"; then
  echo "planted settling fault: caught ($(grep -m1 '^ERROR' "$build/settle.log" | cut -d: -f2-))"
else
  echo "planted settling fault: NOT CAUGHT"
  failed=1
fi

# A build taken with a frame length of zero.
"$binary" +seed=1 +plant_zero=2000 +cycles=20000 > "$build/zero.log" 2>&1
if grep -q "framer took a build of no entries" "$build/zero.log" && ! grep -q "^PASS" "$build/zero.log"; then
  echo "planted zero-length build: caught"
else
  echo "planted zero-length build: NOT CAUGHT"
  failed=1
fi

# A last frame one payload word longer or shorter than its header says.
"$binary" +seed=1 +plant_length=1 +cycles=40000 > "$build/length1.log" 2>&1
if grep -q "runs past its tail" "$build/length1.log" && grep -q "CRC of an undamaged frame" "$build/length1.log" \
    && ! grep -q "^PASS" "$build/length1.log"; then
  echo "planted length +1: caught"
else
  echo "planted length +1: NOT CAUGHT"
  failed=1
fi
"$binary" +seed=1 +plant_length=-1 +cycles=40000 > "$build/length-1.log" 2>&1
if grep -q "ended after" "$build/length-1.log" && ! grep -q "^PASS" "$build/length-1.log"; then
  echo "planted length -1: caught"
else
  echo "planted length -1: NOT CAUGHT"
  failed=1
fi

exit $failed
