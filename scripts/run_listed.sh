#!/usr/bin/env bash
# Run one of the project's own checks. A failure passes on only when
# signoff/pending lists the check's key, so a known miss stays visible in
# every run without stopping the others.
set -u
key=$1
shift
"$@"
status=$?
if [ $status -eq 0 ]; then
  echo "CHECK PASS $key"
  exit 0
fi
if grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
  echo "CHECK OPEN $key (listed in signoff/pending, exit $status)"
  exit 0
fi
echo "CHECK FAIL $key (exit $status)"
exit 1
