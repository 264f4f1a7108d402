#!/bin/sh
# run_tests.sh BUILD-FOLDER
set -u
build=$1
binary=$build/Vtb_link
failed=0

run() {
  name=$1
  shift
  "$binary" "$@" > "$build/$name.log" 2>&1
  if grep -q "^PASS" "$build/$name.log"; then
    echo "$name: pass ($(grep '^segments' "$build/$name.log" | cut -d';' -f1); $(grep '^cover' "$build/$name.log"); $(grep '^length' "$build/$name.log" | cut -d';' -f2-))"
  else
    echo "$name: FAIL"
    grep -m 5 "ERROR\|FAIL" "$build/$name.log"
    failed=1
  fi
}

run basic +seed=1 +frames=$build/basic.frames +segment_list=$build/basic.segments
run full-rate +seed=2 +segments=20 +write=100
run line-errors +seed=3 +segments=20 +frame_errors=300 +credit_errors=100 +acked_rate=50
run credit-stop +seed=4 +segments=20 +credit_gap_at=6000
run credit-pause +seed=9 +segments=30 +write=100 +credit_gap_at=5000 +credit_gap=900
run link-reset +seed=5 +segments=20 +link_reset_at=8000 +acked_rate=20
# 256 link resets of four cycles, 20 cycles apart, so that no training ends
# between two. An epoch that advanced at each would come round to the one
# the receiver holds.
run quick-link-resets +seed=5 +segments=20 +link_reset_at=8000 +link_resets=256 +acked_rate=20
run beat-stop +seed=10 +segments=20 +write=100 +acked_stop_at=4000 +acked_stop=4000
run beat-stop-reset +seed=10 +segments=20 +write=100 +acked_stop_at=4000 +acked_stop=4000 +link_reset_at=6000
run engine-reset +seed=6 +segments=10 +engine_reset_at=3000
run engine-reset-full +seed=13 +segments=20 +write=100 +engine_reset_at=7003 +mover_gaps=10
run engine-reset-errors +seed=14 +segments=20 +write=100 +frame_errors=200 +credit_errors=50 +engine_reset_at=9000 \
    +engine_reset_cycles=3 +acked_rate=50
run purge +seed=6 +segments=10 +purge_at=3000
run purge-full +seed=15 +segments=20 +write=100 +purge_at=6001 +mover_gaps=30
run slow-receiver +seed=7 +segments=10 +consume=1
run credit-pauses +seed=2 +segments=30 +write=100 +credit_jitter=3 +credit_gap_at=5000 +credit_gap=700 +credit_gap_every=2500
run slot-reuse +seed=3 +segments=60 +write=100 +burst_every=2500 +burst_length=600 +credit_gap_at=5000 +credit_gap=480 +credit_gap_every=2500 +cycles=600000
# The fence waits until every FIFO has been seen without a whole frame, so
# the fence runs make tokens at the engines' own rate of about one a cycle,
# not the five-fold overload of the other runs, which keeps every FIFO full.
run fences +seed=11 +segments=30 +write=5 +fence_every=1500 +acked_rate=60
run fences-errors +seed=12 +write=5 +segments=30 +frame_errors=200 +credit_errors=50 +link_reset_at=20000 \
    +engine_reset_at=9000 +purge_at=14000 +fence_every=2100 +acked_rate=40
run everything +seed=8 +segments=30 +write=100 +frame_errors=200 +credit_errors=50 +link_reset_at=20000 +engine_reset_at=9000 \
    +purge_at=14000 +mover_gaps=20 +acked_rate=40

# The replay and frame FIFO block RAMs as DP16KD instances with output registers.
binary=$build/primitive/Vtb_link
run primitive-basic +seed=1 +frames=$build/primitive-basic.frames
run primitive-line-errors +seed=3 +segments=20 +frame_errors=300 +credit_errors=100 +acked_rate=50
run primitive-everything +seed=8 +segments=30 +write=100 +frame_errors=200 +credit_errors=50 +link_reset_at=20000 \
    +engine_reset_at=9000 +purge_at=14000 +mover_gaps=20 +acked_rate=40
if cmp -s "$build/basic.frames" "$build/primitive-basic.frames"; then
  echo "primitive frames: identical to the behavioral run"
else
  echo "primitive frames: DIFFER from the behavioral run"
  failed=1
fi
binary=$build/Vtb_link

# The frames of the basic run, bit for bit against the Python model.
if python3 check_frames.py "$build/basic.segments" "$build/basic.frames"; then
  echo "basic frames: pass"
else
  echo "basic frames: FAIL"
  failed=1
fi

# A frame changed after the run, with its CRC made good again, must be caught.
python3 - "$build/basic.frames" "$build/changed.frames" <<'PY'
import sys
sys.path.insert(0, "../..")
from model import link
lines = open(sys.argv[1]).read().split("\n")
number = next(n for n, line in enumerate(lines) if len(line.split()) > 3)
words = [int(w, 16) for w in lines[number].split()]
words[2] ^= 1 << 9
crc = 0xFFFFFFFF
for word in words[:-1] + [words[-1] & ~0xFFFFFFFF]:
    crc = link.crc32_word(crc, word)
words[-1] = (words[-1] & ~0xFFFFFFFF) | crc
lines[number] = " ".join("%014x" % w for w in words)
open(sys.argv[2], "w").write("\n".join(lines))
PY
if python3 check_frames.py "$build/basic.segments" "$build/changed.frames" > "$build/changed.log"; then
  echo "changed frame: NOT CAUGHT"
  failed=1
else
  echo "changed frame: caught"
fi

# A token planted in a FIFO entry must be caught.
"$binary" +seed=1 +plant=1 > "$build/planted.log" 2>&1
if grep -q "tokens differ" "$build/planted.log" && ! grep -q "^PASS" "$build/planted.log"; then
  echo "planted token: caught"
else
  echo "planted token: NOT CAUGHT"
  failed=1
fi

# A last frame sent one payload word longer than its header says must fail
# the CRC over the header's length and leave a word past the tail; one word
# shorter must end before the header's length.
length_caught() {
  delta=$1
  shift
  "$binary" +seed=1 +plant_length=$delta +cycles=60000 > "$build/length$delta.log" 2>&1
  for pattern in "$@"; do
    grep -q "$pattern" "$build/length$delta.log" || return 1
  done
  ! grep -q "^PASS" "$build/length$delta.log"
}

if length_caught 1 "runs past its tail" "CRC of an undamaged frame"; then
  echo "planted length +1: caught"
else
  echo "planted length +1: NOT CAUGHT"
  failed=1
fi
if length_caught -1 "ended after"; then
  echo "planted length -1: caught"
else
  echo "planted length -1: NOT CAUGHT"
  failed=1
fi

# Beat faults: a data frame that gives a beat, a last frame that gives none,
# and a testbench that misses half the acknowledgements.
for plant in "1:beat of image" "2:never gave a beat" "3:before its acknowledgement" "4:fence answered with" \
             "5:beat of segment"; do
  number=${plant%%:*}
  # The beat port checks report without stopping here, so that the
  # testbench's own message still comes.
  "$binary" +seed=2 +segments=5 +write=5 +fence_every=700 +plant_beat=$number +verilator+error+limit+1000 \
    > "$build/beat$number.log" 2>&1
  if grep -q "${plant#*:}" "$build/beat$number.log" && ! grep -q "^PASS" "$build/beat$number.log"; then
    echo "planted beat fault $number: caught ($(grep -m1 '^ERROR' "$build/beat$number.log" | cut -d: -f2-);" \
         "beat port check: $(grep -c 'beat check:' "$build/beat$number.log") reports)"
  else
    echo "planted beat fault $number: NOT CAUGHT"
    failed=1
  fi
done

# Reset frame faults: the framer forgets its reset frame, or publishes a
# frame that it had only partly read when its FIFO flushed.
for plant in "1:no reset frame after" "2:tokens differ"; do
  number=${plant%%:*}
  "$binary" +seed=2 +segments=20 +write=100 +engine_reset_at=7000 +plant_reset=$number > "$build/reset$number.log" 2>&1
  if grep -q "${plant#*:}" "$build/reset$number.log" && ! grep -q "^PASS" "$build/reset$number.log"; then
    echo "planted reset fault $number: caught ($(grep -m1 '^ERROR' "$build/reset$number.log" | cut -d: -f2-))"
  else
    echo "planted reset fault $number: NOT CAUGHT"
    failed=1
  fi
done

exit $failed
