#!/usr/bin/env bash
# ============================================================================
# expect_failure.sh: a check run on a bad input must fail
# ============================================================================
# expect_failure.sh NAME PATTERN LOG COMMAND...
# Passes only when COMMAND exits non-zero and its output holds PATTERN
# (an extended regular expression), so a check that fails for some other
# reason does not count.
set -uo pipefail

name=$1
pattern=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

if [ "$status" -eq 0 ]; then
  tail -n 5 "$log"
  echo "FAIL fault test $name: the check passed a bad input (log $log)"
  exit 1
fi
if ! grep -Eq -- "$pattern" "$log"; then
  tail -n 5 "$log"
  echo "FAIL fault test $name: exit $status without /$pattern/ (log $log)"
  exit 1
fi
grep -E -m 3 -- "$pattern" "$log" | sed 's/^/  /'
echo "PASS fault test $name: the check failed as expected (exit $status)"
