#!/bin/sh
# Verdict of one top-level case from its log and exit status against the list of known misses.
# A listed case must fail exactly the checks listed for it, and no other.
case_name="$1"
log="$2"
status="$3"
known="$4"

if ! grep -q "^[0-9]* passed, [0-9]* failed" "$log" 2>/dev/null; then
  echo "FAIL case $case_name left no result"
  exit 1
fi
reason=$(awk -v c="$case_name" '$1 == c && $2 == "reason" {$1 = ""; $2 = ""; print substr($0, 3)}' "$known")
listed=$(awk -v c="$case_name" '$1 == c && $2 == "checks" {$1 = ""; $2 = ""; print substr($0, 3)}' "$known" |
  tr ';' '\n' | sed 's/^ *//; s/ *$//' | grep -v '^$')
failed=$(sed -n 's/^FAIL \([^:]*\).*/\1/p' "$log" | sort -u)

if [ "$status" = 0 ] && [ -z "$failed" ]; then
  if [ -n "$reason" ]; then
    echo "FAIL case $case_name passes but is listed as a known miss"
    exit 1
  fi
  echo "PASS case $case_name"
  exit 0
fi
if [ -z "$reason" ]; then
  echo "FAIL case $case_name"
  exit 1
fi
if [ -z "$failed" ]; then
  echo "FAIL case $case_name exits with $status but names no failing check"
  exit 1
fi
unlisted=$(printf '%s\n' "$failed" | while read -r check; do
  printf '%s\n' "$listed" | grep -qxF "$check" || printf '%s\n' "$check"
done)
if [ -n "$unlisted" ]; then
  printf '%s\n' "$unlisted" | sed "s/^/FAIL case $case_name fails a check that is not its known miss: /"
  exit 1
fi
echo "KNOWN MISS case $case_name: $reason"
exit 0
