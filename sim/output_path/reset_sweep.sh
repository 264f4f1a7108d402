#!/bin/sh
# reset_sweep.sh BUILD-FOLDER [SEED...]
set -u
build=$1
shift
. ./verdict.sh
binary=$build/link/Vtb_output_path
rm -rf "$build/sweep"
mkdir -p "$build/sweep"
if [ ! -x "$binary" ]; then
  echo "reset sweep: FAIL (no binary $binary)"
  exit 1
fi
seeds=${*:-$(seq 1 40)}

# Seed s gives an engine-domain reset, a link-domain reset or a purge in
# turn, at link cycle 6000 + 37 s, so that the disturbances fall at many
# phases of the framer, the mover and the rings. Every fourth run holds the
# receiver's buffers before the disturbance, so frames wait in the FIFOs.
sweep() {
  seed=$1
  at=$((6000 + 37 * seed))
  length=$((seed % 8 + 2))
  case $((seed % 3)) in
    0) what="+engine_reset_at=$at +reset_length=$length" ;;
    1) what="+link_reset_at=$at +reset_length=$length" ;;
    *) what="+purge_at=$at +purge_length=$((100 + 50 * (seed % 9)))" ;;
  esac
  if [ $((seed % 4)) -eq 0 ]; then
    what="$what +hold_at=$((at - 1500)) +hold_length=2500"
  fi
  # shellcheck disable=SC2086
  timeout "${RUN_TIMEOUT:-900}" "$binary" +seed="$seed" $what > "$build/sweep/seed-$seed.log" 2>&1
  echo "$? $what" > "$build/sweep/seed-$seed.args"
}

count=0
for seed in $seeds; do
  sweep "$seed" &
  count=$((count + 1))
  if [ $((count % 2)) -eq 0 ]; then
    wait
  fi
done
wait

passed=0
known=0
for seed in $seeds; do
  log=$build/sweep/seed-$seed.log
  read -r status what < "$build/sweep/seed-$seed.args"
  case $what in
    *link_reset*) kind=link ;;
    *engine_reset*) kind=engine ;;
    *) kind=purge ;;
  esac
  result=$(verdict "sweep-$kind-$seed" "$log")
  case $status:$result in
    0:*|1:known*) ;;
    *) result="fail (exit $status)" ;;
  esac
  case $result in
    pass) passed=$((passed + 1)) ;;
    known*) known=$((known + 1)); echo "seed $seed ($what): $result" ;;
    *)
      echo "seed $seed ($what): FAIL, $result"
      grep -m 3 "ERROR\|FAIL\|%Error" "$log" | sed 's/^/    /' ;;
  esac
done
echo "reset sweep: $passed of $count runs pass, $known known failures"
[ $((passed + known)) -eq "$count" ]
