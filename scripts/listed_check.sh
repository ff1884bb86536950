#!/bin/bash
# Runs one project check and holds its result to signoff/pending.
# Usage: scripts/listed_check.sh KEY COMMAND...
# A failing check passes the gate only while signoff/pending lists KEY, and a
# listed check that passes fails it, because its row must then be removed.
set -u
key=$1
shift
pending=signoff/pending

listed=0
if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    listed=1
fi

if "$@"; then
    if [ $listed = 1 ]; then
        echo "GATE $key: FAIL, the check passes but $pending still lists it"
        exit 1
    fi
    echo "GATE $key: PASS"
    exit 0
fi

if [ $listed = 1 ]; then
    echo "GATE $key: FAIL, listed in $pending: $(grep "^$key[[:space:]]" "$pending" | sed "s/^$key[[:space:]]*//")"
    exit 0
fi
echo "GATE $key: FAIL"
exit 1
