#!/bin/bash
# the floorplan check's pin order on a partition with two command bits
# traded and on a missing pin order document
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=${DATABASE:-$root/build/nfc_channel/3_2_detail.odb}
work=$root/build/owncheck/pin_order_bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [ ! -f "$database" ]; then
    echo "FAIL no placed partition in $database"
    echo "0 passed, 1 failed"
    exit 1
fi

expect() {
    local name=$1 pattern=$2 status=$3
    grep '^FAIL' "$work/$name.log"
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
        echo "ok   $name fails as it should"
        passed=$((passed + 1))
    else
        echo "FAIL $name passed the floorplan check"
        failed=$((failed + 1))
    fi
}

DATABASE=$database OUT=$work/swapped.odb openroad -no_init -no_splash -exit tests/cases/pin_order_swapped.tcl \
    > "$work/swap.log" 2>&1
LEVEL=nfc_channel DATABASE=$work/swapped.odb openroad -no_init -no_splash -exit tests/floorplan_check.tcl \
    > "$work/pin_order_swapped.log" 2>&1
expect pin_order_swapped '^FAIL pin order: 2 pins out of the order' $?

LEVEL=nfc_channel DATABASE=$database PIN_ORDER=$work/missing.rst openroad -no_init -no_splash -exit \
    tests/floorplan_check.tcl > "$work/pin_order_missing.log" 2>&1
expect pin_order_missing '^FAIL pin order: no pins of nfc_channel' $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
