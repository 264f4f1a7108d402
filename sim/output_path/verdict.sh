# verdict NAME LOG: prints pass, known (with the reason) or fail. A run listed
# in known_failures.txt as must fails, and a run listed as may passes or
# fails, in both cases only with errors (ERROR and %Error lines) that match
# the expression listed for it.
verdict() {
  name=$1
  log=$2
  passed=0
  if grep -q "^PASS" "$log" && ! grep -q "%Error" "$log"; then
    passed=1
  fi
  entry=""
  may=""
  while IFS='@' read -r pattern how errors reason; do
    case $pattern in '#'*|'') continue ;; esac
    # shellcheck disable=SC2254
    case $name in $pattern) entry="$errors@$reason"; may=$how; break ;; esac
  done < known_failures.txt
  if [ -z "$entry" ]; then
    [ $passed -eq 1 ] && echo pass || echo fail
    return
  fi
  errors=${entry%%@*}
  reason=${entry#*@}
  if [ $passed -eq 1 ] && [ "$may" = may ]; then
    echo pass
  elif [ $passed -eq 1 ]; then
    echo "fail (listed as a known failure but passes)"
  elif grep -E "^ERROR|%Error" "$log" | grep -v -E "$errors" | grep -q . || ! grep -q -E "^ERROR|%Error" "$log"; then
    echo "fail (listed as a known failure, fails otherwise)"
  else
    echo "known failure: $reason"
  fi
}
