#!/usr/bin/env bash
# Throughput figure of one bench log against its goal: LOG FIGURE LIMIT LABEL.
# The run must have passed, and the figure must be printed once and be at
# most LIMIT. Prints "LABEL FIGURE VALUE" or the reason for failing.
set -u
log=$1
figure=$2
limit=$3
label=$4

if [ ! -r "$log" ]; then
  echo "FAIL $label: no log $log"
  exit 1
fi
if [ "$(grep -cE '^BENCH PASS' "$log")" -ne 1 ] || grep -qE '^BENCH FAIL|%Error' "$log"; then
  echo "FAIL $label: the run did not pass ($(grep -m 1 -E '^(ERROR|BENCH FAIL)' "$log" || echo 'no verdict'))"
  exit 1
fi
values=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
if [ "$(echo "$values" | grep -c .)" -ne 1 ] || ! [[ $values =~ ^[0-9]+$ ]]; then
  echo "FAIL $label: expected one integer FIGURE $figure, found '$values'"
  exit 1
fi
if [ "$values" -gt "$limit" ]; then
  echo "FAIL $label: $figure $values, goal at most $limit"
  exit 1
fi
echo "$label: $figure $values (goal at most $limit)"
