#!/usr/bin/env bash
# runs make targets and ends with one summary line, keeping going after a failure.
# Targets separated by "::" form lanes that run side by side, each lane in order;
# lanes must not share build products. Each target's output is shown whole once
# all lanes have finished.
set -u

lanes=()
lane=""
for word in "$@"; do
  if [ "$word" = "::" ]; then
    lanes+=("$lane")
    lane=""
  else
    lane="$lane $word"
  fi
done
lanes+=("$lane")

# a single lane runs in the foreground with its output as it comes
if [ "${#lanes[@]}" -eq 1 ]; then
  passed=0
  failed=0
  failures=()
  for target in ${lanes[0]}; do
    start=$(date +%s)
    echo "=== $target"
    if make --no-print-directory "$target"; then
      passed=$((passed + 1))
      echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
      failed=$((failed + 1))
      failures+=("$target")
      echo "=== $target FAILED after $(( $(date +%s) - start )) s"
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "failed targets: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT

run_lane() {
  for target in $1; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
      echo "passed in $(( $(date +%s) - start )) s" > "$logs/$target.result"
    else
      echo "FAILED after $(( $(date +%s) - start )) s" > "$logs/$target.result"
    fi
  done
}

start_all=$(date +%s)
for lane in "${lanes[@]}"; do
  echo "lane:$lane"
  run_lane "$lane" &
done
wait

passed=0
failed=0
failures=()
for lane in "${lanes[@]}"; do
  for target in $lane; do
    echo "=== $target"
    cat "$logs/$target.log" 2>/dev/null
    result=$(cat "$logs/$target.result" 2>/dev/null || echo "FAILED, no result")
    echo "=== $target $result"
    case "$result" in
      passed*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)); failures+=("$target") ;;
    esac
  done
done
echo "all lanes finished in $(( $(date +%s) - start_all )) s"
if [ "$failed" -ne 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
