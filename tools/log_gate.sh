#!/usr/bin/env bash
# Fails when a layout step's log shows a constraint that matched nothing.
# Usage: tools/log_gate.sh LOG...
set -u

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "missing log: $log"
    status=1
    continue
  fi
  # STA-0363 to STA-0366 name an object that was not found; STA-0471 an exception left empty
  if grep -E 'STA-036[3-6]|STA-0471|not found\.' "$log"; then
    echo "constraint matching nothing in $log"
    status=1
  fi
done
exit $status
