# verdict NAME LOG: prints pass, known (with the reason) or fail. A run listed
# in known_failures.txt as must fails, and a run listed as may passes or
# fails, in both cases only with the errors listed for it.
verdict() {
  name=$1
  log=$2
  passed=0
  if grep -q "^PASS" "$log" && ! grep -q "%Error" "$log"; then
    passed=1
  fi
  entry=""
  may=""
  while IFS='|' read -r pattern how first second reason; do
    case $pattern in '#'*|'') continue ;; esac
    # shellcheck disable=SC2254
    case $name in $pattern) entry="$first|$second|$reason"; may=$how; break ;; esac
  done < known_failures.txt
  if [ -z "$entry" ]; then
    [ $passed -eq 1 ] && echo pass || echo fail
    return
  fi
  first=${entry%%|*}
  rest=${entry#*|}
  second=${rest%%|*}
  reason=${rest#*|}
  if [ $passed -eq 1 ] && [ "$may" = may ]; then
    echo pass
  elif [ $passed -eq 1 ]; then
    echo "fail (listed as a known failure but passes)"
  elif grep "^ERROR" "$log" | grep -v -E "$first|$second" | grep -q . || ! grep -q "^ERROR" "$log"; then
    echo "fail (listed as a known failure, fails otherwise)"
  else
    echo "known failure: $reason"
  fi
}
