#!/usr/bin/env bash
# runs make targets and ends with one summary line, keeping going after a failure.
# Targets separated by "::" form lanes that run side by side, each lane in order;
# lanes must not share build products. A single lane shows its output as it
# comes, and several show each target's output whole once all have finished.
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

results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT

# run_lane TARGETS SHOW [NUMBER]: SHOW 1 prints as it goes, 0 keeps each target's log
run_lane() {
  lane_start=$(date +%s)
  for target in $1; do
    start=$(date +%s)
    if [ "$2" = 1 ]; then
      echo "=== $target"
      make --no-print-directory "$target"
    else
      make --no-print-directory "$target" > "$results/$target.log" 2>&1
    fi
    if [ "$?" -eq 0 ]; then
      echo "passed in $(( $(date +%s) - start )) s" > "$results/$target.result"
    else
      echo "FAILED after $(( $(date +%s) - start )) s" > "$results/$target.result"
    fi
    [ "$2" = 1 ] && echo "=== $target $(cat "$results/$target.result")"
  done
  [ -n "${3:-}" ] && echo "$(( $(date +%s) - lane_start ))" > "$results/lane$3.time"
  return 0
}

start_all=$(date +%s)
if [ "${#lanes[@]}" -eq 1 ]; then
  run_lane "${lanes[0]}" 1
else
  number=0
  for lane in "${lanes[@]}"; do
    number=$((number + 1))
    echo "lane $number:$lane"
    run_lane "$lane" 0 "$number" &
  done
  wait
fi

passed=0
failed=0
failures=()
for lane in "${lanes[@]}"; do
  for target in $lane; do
    result=$(cat "$results/$target.result" 2>/dev/null || echo "FAILED, no result")
    if [ "${#lanes[@]}" -gt 1 ]; then
      echo "=== $target"
      cat "$results/$target.log" 2>/dev/null
      echo "=== $target $result"
    fi
    case "$result" in
      passed*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)); failures+=("$target") ;;
    esac
  done
done
if [ "${#lanes[@]}" -gt 1 ]; then
  number=0
  for lane in "${lanes[@]}"; do
    number=$((number + 1))
    set -- $lane
    names=$1
    [ "$#" -gt 1 ] && names="$1 to ${!#}"
    echo "lane $number ($names) took $(cat "$results/lane$number.time" 2>/dev/null || echo "an unknown time") s"
  done
  echo "all lanes finished in $(( $(date +%s) - start_all )) s"
fi
if [ "$failed" -ne 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
