#!/bin/bash
# the reset check on a channel whose completion valid register has no reset
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/owncheck/reset_x_bad
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"

if ! patch -s -d "$work/rtl" -p1 < "$root/tests/cases/reset_x_cpl_valid.patch"; then
    echo "FAIL the case no longer applies to the RTL"
    echo "0 passed, 1 failed"
    exit 1
fi

RTL=$work/rtl WORK=$work "$root/tests/reset_x/run.sh" nfc_channel > "$work/run.log" 2>&1
status=$?
grep '^FAIL' "$work/run.log"
tail -1 "$work/run.log"
if [ $status -ne 0 ] && grep -q '^FAIL cpl_valid ' "$work/run.log"; then
    echo "ok   the check fails on cpl_valid"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "FAIL the check passed a port register without reset"
echo "0 passed, 1 failed"
exit 1
