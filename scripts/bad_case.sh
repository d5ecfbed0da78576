#!/bin/bash
# A bad case's log must hold the failure that its check exists to find: scripts/bad_case.sh LOG PATTERN
# PATTERN is a grep basic regular expression. The matching line is printed behind "bad case, failing as required",
# so that in the output of make own_checks a line that starts with FAIL is always a failure on the design itself.
set -uo pipefail
log=${1:-}
pattern=${2:-}
if [ -z "$log" ] || [ -z "$pattern" ]; then
  echo "FAIL: bad case: usage scripts/bad_case.sh LOG PATTERN"
  exit 1
fi
if [ ! -s "$log" ]; then
  echo "FAIL: bad case: its log $log is missing or empty"
  exit 1
fi
line=$(grep -m 1 -e "$pattern" "$log")
if [ -z "$line" ]; then
  echo "FAIL: bad case: no line of $log matches '$pattern'"
  exit 1
fi
echo "bad case, failing as required ($(basename "$log")): $line"
