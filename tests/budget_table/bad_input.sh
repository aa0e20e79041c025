#!/bin/bash
# the budget table on a north budget of 0.25 ns, below what the slice
# registers need, on a flat run that is not there, and beside an earlier
# table without its delay column
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$root/build/owncheck/budget_table_bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 pattern=$2 status=$3
    grep '^FAIL' "$work/$name.log" | head -5
    tail -1 "$work/$name.log"
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
        echo "ok   $name fails as it should"
        passed=$((passed + 1))
    else
        echo "FAIL $name passed the budget table"
        failed=$((failed + 1))
    fi
}

cp -r constraints/nfc_channel "$work/constraints"
if ! patch -s -d "$work/constraints" -p1 < tests/cases/budget_table_north_budget.patch; then
    echo "FAIL the case no longer applies to the constraints"
    echo "0 passed, 1 failed"
    exit 1
fi
CONSTRAINTS=$work/constraints OUT=$work/north tests/budget_table/run.sh > "$work/budget_table_north_budget.log" 2>&1
expect budget_table_north_budget '^FAIL (cmd|wr|rd|cpl)_[a-z_]+ on u_chan[0-3]: flat delay outside exceeds' $?

FLAT=$work/missing OUT=$work/missing tests/budget_table/run.sh > "$work/budget_table_missing.log" 2>&1
expect budget_table_missing '^FAIL no flat run' $?

head -1 runs/nfc-route-second/budget_table_before.csv | sed 's/flat_max_ns/flat_ns/' > "$work/before_renamed.csv"
BEFORE=$work/before_renamed.csv OUT=$work/before tests/budget_table/run.sh > "$work/budget_table_before_column.log" 2>&1
expect budget_table_before_column '^FAIL earlier table .* lacks a column' $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
