#!/usr/bin/env bash
# runs each make target in turn, keeps going after a failure, and ends with one summary line
set -u
passed=0
failed=0
failures=()
for target in "$@"; do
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
