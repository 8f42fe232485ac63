#!/usr/bin/env bash
# Expected failure of a check
set -uo pipefail

if [ $# -lt 4 ] || [ "$3" != "--" ]; then
  echo "usage: check_expect_failure.sh LOG PATTERN -- COMMAND..."
  exit 2
fi
log=$1
pattern=$2
shift 3
mkdir -p "$(dirname "$log")"

# run the check on its bad input
echo "fault: running $* (log in $log)"
"$@" > "$log" 2>&1
status=$?
grep -E '^(FIGURE|ERROR|BENCH|case:)|FAILED' "$log" | head -20 | sed 's/^/fault:   /'

# it must fail, and for the stated reason
if [ $status -eq 0 ]; then
  echo "fault: FAILED, the check passed on a bad input"
  exit 1
fi
if ! grep -qE -- "$pattern" "$log"; then
  echo "fault: FAILED, the check failed (exit $status) but not with '$pattern'"
  exit 1
fi
echo "fault: failed as expected (exit $status, '$pattern' seen)"
