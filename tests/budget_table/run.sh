#!/bin/bash
# usage: tests/budget_table/run.sh, after tests/flat_sta/run.sh
# FLAT names the flat run's folder, CONSTRAINTS another copy of the
# partition's constraints, OUT the table's folder, BEFORE an earlier table
# and RUN the name that each row carries
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-$root/build/owncheck/budget_table}
# the flat delays before the rebudget stand beside this run's
export BEFORE=${BEFORE-$root/runs/nfc-route-second/budget_table_before.csv}
export RUN=${RUN-$(git -C "$root" rev-parse --short HEAD 2>/dev/null)}
mkdir -p "$out"
OUT=$out sta -no_init -no_splash -exit tests/budget_table/budget_table.tcl > "$out/budget_table.log" 2>&1
status=$?
grep -E '^(ok |FAIL|note|table)' "$out/budget_table.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/budget_table.log" | tail -1)
if [ -z "$summary" ]; then
    echo "FAIL sta stopped, see $out/budget_table.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$summary"
exit $status
