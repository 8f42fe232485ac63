#!/usr/bin/env bash
# Run make targets and count them
set -u
passed=0
failed=0
failures=""
for target in "$@"; do
  echo "=== $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $target"
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done
[ -n "$failures" ] && echo "failed:$failures"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
