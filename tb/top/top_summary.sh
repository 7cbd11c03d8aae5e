#!/usr/bin/env bash
# Directed test summary
# usage: tb/top/top_summary.sh LABEL LOG_DIR TEST...
set -u
label=$1
logs=$2
shift 2
misses=$(dirname "$0")/known_misses.txt
[ -f "$misses" ] || { echo "$label: FAIL missing $misses"; exit 1; }

failed=0
missed=0
for test in "$@"; do
  status=$(cat "$logs/$test.status" 2>/dev/null || echo missing)
  wall=$(grep -o 'wall time [0-9]* s' "$logs/$test.log" 2>/dev/null | tail -n 1)
  miss=$(grep -v '^#' "$misses" | grep "^$test|" || true)

  # A listed miss must still fail, with every check it is listed for and no other
  if [ -n "$miss" ]; then
    checks=$(echo "$miss" | cut -d'|' -f2)
    issue=$(echo "$miss" | cut -d'|' -f3 | sort -u | tr '\n' ' ')
    as_listed=1
    while IFS= read -r check; do
      grep -qF -- "FAIL $check" "$logs/$test.log" 2>/dev/null || as_listed=0
    done <<< "$checks"
    while IFS= read -r line; do
      grep -qF -f <(echo "$checks") <<< "$line" || as_listed=0
    done < <(grep -E '\] FAIL ' "$logs/$test.log" 2>/dev/null)
    if [ "$status" = 1 ] && [ $as_listed = 1 ]; then
      echo "$label: $test failed as listed (known issue ${issue% } in README.md): $(echo "$checks" | paste -sd ';')"
      missed=$((missed + 1))
    elif [ "$status" = 0 ]; then
      echo "$label: $test PASSED but is listed as a known miss: remove it from tb/top/known_misses.txt and README.md"
      failed=$((failed + 1))
    else
      echo "$label: $test FAILED without its listed check (exit $status, log $logs/$test.log)"
      failed=$((failed + 1))
    fi
  elif [ "$status" = 0 ]; then
    echo "$label: $test passed (${wall:-no wall time})"
  else
    echo "$label: $test FAILED (exit $status, log $logs/$test.log)"
    failed=$((failed + 1))
  fi
done

echo "$label: $failed of $# failed, $missed known misses"
[ $failed -eq 0 ]
