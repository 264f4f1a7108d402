#!/bin/sh
# run_tests.sh BUILD-FOLDER
set -u
build=$1
failed=0
check=check_frames.py
. ./verdict.sh

# A run passes only when its binary ran to its report and printed PASS.
run() {
  binary=$build/$1/Vtb_output_path
  name=$2
  shift 2
  if [ ! -x "$binary" ]; then
    echo "$name: FAIL (no binary $binary)"
    failed=1
    return
  fi
  timeout "${RUN_TIMEOUT:-900}" "$binary" "$@" > "$build/$name.log" 2>&1
  status=$?
  result=$(verdict "$name" "$build/$name.log")
  # A time-out or a crash fails, and a stop on an assertion fails unless
  # the run is listed with it.
  case $status:$result in
    0:*|1:known*) ;;
    *) result="fail (exit $status)" ;;
  esac
  case $result in
    pass)
      echo "$name: pass ($(grep '^segments' "$build/$name.log" | cut -d';' -f1 | cut -d, -f1-3); $(grep '^frames' "$build/$name.log" | cut -d';' -f2); $(grep '^first cycle' "$build/$name.log" | cut -d';' -f1))" ;;
    known*)
      echo "$name: $result" ;;
    *)
      echo "$name: FAIL, $result"
      grep -m 5 "ERROR\|FAIL\|%Error" "$build/$name.log"
      failed=1 ;;
  esac
}

# The frames of a run, bit for bit against the Python model.
frames() {
  name=$1
  shift
  if python3 $check "$@" > "$build/$name-model.log" 2>&1; then
    echo "$name frames: pass ($(tail -1 "$build/$name-model.log"))"
  else
    echo "$name frames: FAIL ($(tail -3 "$build/$name-model.log" | tr '\n' ' '))"
    failed=1
  fi
}

# READER MODEL
# The FIFOs' read sides taken by a model of the framer's reads, with every
# head and tokens entry checked. The reader waits one cycle more than the
# port table needs before a frame's first tokens read, because frame_fifo
# refuses it earlier; reader-head-timing reads as early as the table allows.
run reader reader-head-timing +seed=1
run reader reader-basic +head_gap=1 +seed=1 +segment_list=$build/reader-basic.segments +entries=$build/reader-basic.entries
frames reader-basic --entries $build/reader-basic.segments $build/reader-basic.entries
run reader reader-lengths +head_gap=1 +seed=2 +sweep_lengths=1 +segments=11 +segment_list=$build/reader-lengths.segments \
    +entries=$build/reader-lengths.entries
frames reader-lengths --entries $build/reader-lengths.segments $build/reader-lengths.entries
run reader reader-in-step +head_gap=1 +seed=3 +fixed=300 +pause=1 +bubbles=0 +room_check=1
run reader reader-in-step-252 +head_gap=1 +seed=4 +fixed=252 +other=0 +pause=1 +bubbles=0 +room_check=1
run reader reader-in-step-85 +head_gap=1 +seed=4 +fixed=85 +pause=1 +bubbles=0 +room_check=1
run reader reader-stalls +head_gap=1 +seed=5 +read_stall=50 +stalls=20 +bubbles=20
run reader reader-full +head_gap=1 +seed=6 +read_stall=97 +engines=2 +need_full=1
run reader reader-fast-engine +head_gap=1 +seed=7 +engine_period=3.3 +link_period=6.66723 +read_stall=30
run reader reader-slow-link +head_gap=1 +seed=8 +engine_period=11.1107 +link_period=23.1 +bubbles=0
run reader reader-engine-reset +head_gap=1 +seed=9 +engine_reset_at=6000 +segment_list=$build/reader-engine-reset.segments \
    +entries=$build/reader-engine-reset.entries
frames reader-engine-reset --entries $build/reader-engine-reset.segments $build/reader-engine-reset.entries
run reader reader-link-reset +head_gap=1 +seed=10 +link_reset_at=6000 +reset_length=3
run reader reader-purge +head_gap=1 +seed=11 +need_inside=1 +purge_at=6000 +segment_list=$build/reader-purge.segments \
    +entries=$build/reader-purge.entries
frames reader-purge --entries $build/reader-purge.segments $build/reader-purge.entries
run reader reader-purge-full +head_gap=1 +seed=12 +need_inside=1 +purge_at=9000 +read_stall=95 +need_full=1

# LINK
run link link-basic +seed=1 +segment_list=$build/link-basic.segments +frames=$build/link-basic.frames
frames link-basic $build/link-basic.segments $build/link-basic.frames
run link link-lengths +seed=2 +sweep_lengths=1 +segments=11 +segment_list=$build/link-lengths.segments \
    +frames=$build/link-lengths.frames
frames link-lengths $build/link-lengths.segments $build/link-lengths.frames
run link link-in-step +seed=3 +fixed=300 +pause=1 +bubbles=0
run link link-slow-receiver +seed=4 +consume=2 +segments=6
run link link-credit-pauses +seed=5 +credit_jitter=3 +credit_gap_at=3000 +credit_gap=700 +credit_gap_every=2500
run link link-line-errors +seed=6 +frame_errors=300 +credit_errors=100
run link link-stalls +seed=7 +stalls=20 +stall_turns=300 +pause=400 +bubbles=40 +acked_rate=30
run link link-other-clocks +seed=8 +engine_period=11.7391 +link_period=6.50117
run link link-engine-reset +seed=9 +engine_reset_at=6000 +segment_list=$build/link-engine-reset.segments \
    +frames=$build/link-engine-reset.frames
frames link-engine-reset $build/link-engine-reset.segments $build/link-engine-reset.frames
run link link-engine-reset-slow +seed=10 +engine_reset_at=9000 +consume=3 +reset_length=40
run link link-purge +seed=11 +need_inside=1 +purge_at=6000 +segment_list=$build/link-purge.segments +frames=$build/link-purge.frames
frames link-purge $build/link-purge.segments $build/link-purge.frames
run link link-purge-held +seed=12 +need_inside=1 +purge_at=7000 +hold_at=5000 +hold_length=5000
run link link-reset +seed=13 +link_reset_at=6000 +segment_list=$build/link-reset.segments +frames=$build/link-reset.frames
frames link-reset $build/link-reset.segments $build/link-reset.frames
run link link-reset-held +seed=14 +hold_at=4000 +hold_length=3000 +link_reset_at=6000 +need_held=1
run link link-reset-errors +seed=15 +link_reset_at=12000 +frame_errors=200 +credit_jitter=3
run link link-everything +seed=16 +credit_gap_at=4000 +credit_gap=600 +credit_gap_every=3100 \
    +frame_errors=100 +stalls=10 +bubbles=20 +pause=100 +segments=16 +consume=4 +purge_at=20000
# Rates: four engines at 90 MHz with no bubbles, the link alone with the
# engines at 200 MHz, and short segments of 256 and 168 tokens.
run link link-engine-rate +seed=9 +bubbles=0 +pause=1 +fixed=2000 +segments=4
run link link-rate +seed=10 +bubbles=0 +pause=1 +fixed=2016 +segments=4 +engine_period=5.01
run link link-sparse-rate +seed=16 +bubbles=0 +pause=1 +fixed=256 +other=168 +segments=16 +engine_period=5.01
for name in link-engine-rate link-rate link-sparse-rate; do
  echo "$name: $(grep '^rate' "$build/$name.log" | cut -d';' -f1)"
done
run primitive primitive-basic +seed=1 +frames=$build/primitive-basic.frames
if cmp -s "$build/link-basic.frames" "$build/primitive-basic.frames"; then
  echo "primitive frames: identical to the behavioral run"
else
  echo "primitive frames: DIFFER from the behavioral run"
  failed=1
fi
run primitive primitive-engine-reset +seed=9 +engine_reset_at=6000

# PLANTED FAULTS
# Each must make its run fail with the message given.
planted() {
  mode=$1
  name=$2
  pattern=$3
  shift 3
  binary=$build/$mode/Vtb_output_path
  timeout "${RUN_TIMEOUT:-900}" "$binary" "$@" > "$build/$name.log" 2>&1
  if grep -q "$pattern" "$build/$name.log" && ! grep -q "^PASS" "$build/$name.log"; then
    echo "$name: caught ($(grep -m1 "$pattern" "$build/$name.log" | cut -c1-110))"
  else
    echo "$name: NOT CAUGHT"
    failed=1
  fi
}

planted reader planted-token "token 0 is" +head_gap=1 +seed=1 +plant=1
planted reader planted-index "frame index\|last frame index" +head_gap=1 +seed=1 +plant=2
planted link planted-count "tokens received\|past its" +seed=1 +plant=4
planted reader planted-pending "output_pending" +head_gap=1 +seed=1 +plant=3
planted reader planted-pending-gaps "segment ends not in its FIFO" +head_gap=1 +seed=6 +read_stall=97 +engines=2 +plant=9
planted link planted-reset-frame-lost "is due" +seed=9 +engine_reset_at=6000 +plant=5
planted link planted-abort-lost "is due" +seed=11 +purge_at=6000 +plant=6
# frame_fifo's own assertion stops the run first, so it is let through.
planted reader planted-over-read "no whole frame published" +head_gap=1 +seed=1 +plant=7 +verilator+error+limit+1000
planted reader planted-fifo-entry "was written" +head_gap=1 +seed=1 +plant=8

# A frame changed after the run, with its CRC made good again.
python3 - "$build/link-basic.frames" "$build/changed.frames" <<'PY'
import sys
sys.path.insert(0, "../..")
from model import link
lines = open(sys.argv[1]).read().split("\n")
number = next(n for n, line in enumerate(lines) if len(line.split()) > 3)
words = [int(w, 16) for w in lines[number].split()]
words[2] ^= 1 << 9
words[-1] = (words[-1] & ~0xFFFFFFFF) | link.frame_crc(words)
lines[number] = " ".join("%014x" % w for w in words)
open(sys.argv[2], "w").write("\n".join(lines))
PY
if python3 $check "$build/link-basic.segments" "$build/changed.frames" > "$build/changed.log" 2>&1; then
  echo "changed frame: NOT CAUGHT"
  failed=1
else
  echo "changed frame: caught ($(head -1 "$build/changed.log"))"
fi

exit $failed
