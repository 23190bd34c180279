#!/bin/bash
# Fails where a layout log shows a constraint that matched nothing.
set -u
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL  $log: missing or empty"
        status=1
        continue
    fi
    if grep -E '\[WARNING STA-0(35[0-9]|36[0-9])\].* not found' "$log"; then
        echo "FAIL  $log: a constraint matches nothing"
        status=1
    else
        echo "PASS  $log: every constraint matches"
    fi
done
exit $status
