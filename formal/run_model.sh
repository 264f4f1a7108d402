#!/bin/sh
# run_model.sh NAME MODEL VERDICT [SED-SCRIPT]
# VERDICT is "pass" or the text of the error that the model must report.
set -u
name=$1
model=$2
verdict=$3
edit=${4:-}
out=${BUILD:-../build/link/formal}
threads=${THREADS:-4}
limit=${LIMIT:-300}

# A failing variant runs on one thread, so that its search order, and with it
# the first error found, is the same in every run.
[ "$verdict" = pass ] || threads=1

mkdir -p "$out"
sed -e "$edit" "$model" > "$out/$name.m" || exit 1
if [ -n "$edit" ] && cmp -s "$model" "$out/$name.m"; then
  echo "$name: FAIL (the edit changed nothing)"
  exit 1
fi
rumur --threads "$threads" "$out/$name.m" -o "$out/$name.c" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  result="FAIL (timed out after $limit s)"
elif [ "$verdict" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    result=pass
  else
    result="FAIL (expected no error)"
  fi
elif [ "$status" -ne 0 ] && grep -qF "$verdict" "$out/$name.log"; then
  result="pass (found: $verdict)"
else
  result="FAIL (expected: $verdict)"
fi

echo "$name: ${states:-?} states, $seconds s, $result"
case $result in
  pass*) exit 0 ;;
  *) exit 1 ;;
esac
