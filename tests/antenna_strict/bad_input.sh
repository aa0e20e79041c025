#!/bin/bash
# ratios.py on a report with a gate over 220, on one whose marker carries no
# cumulative metal ratio, and on no report at all must fail; on a report
# whose only gate reads 210.4 it must pass and list the gate
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
check=$root/tests/antenna_strict/ratios.py
passed=0
failed=0
expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    output=$(python3 "$check" "$@" 2>&1)
    status=$?
    echo "$output" | head -4
    if { { [ "$want" = fail ] && [ $status -ne 0 ]; } || { [ "$want" = pass ] && [ $status -eq 0 ]; }; } \
        && echo "$output" | grep -Eq "$pattern"; then
        echo "ok   $name: $want, as it should"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, wanted $want"
        failed=$((failed + 1))
    fi
}
expect over fail '^FAIL nfc_channel +\(1260.245,158.57\)  sum_m1_m4 226.00' case "$cases/antenna_strict_over.lyrdb"
expect unparsed fail 'without a cell, a polygon or a cumulative metal ratio' case "$cases/antenna_strict_unparsed.lyrdb"
expect missing fail 'No such file' case "$cases/antenna_strict_none.lyrdb"
expect within pass '^over nfc_channel +\(406.875,161.205\)  sum_m1_m4 210.40' case "$cases/antenna_strict_within.lyrdb"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
