#!/bin/bash
# the flush on three broken copies of the channel's netlist: a flop clocked on
# the falling edge, a flop whose scan enable is tied low, and no netlist
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/owncheck/scan_flush_bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

database=$root/build/nfc_channel/6_final.odb
[ -f "$database" ] || database=$root/build/nfc_channel/3_2_detail.odb

# each case: name, expected failure line
expect() {
    local name=$1 pattern=$2
    local status=$3
    grep '^FAIL' "$work/$name.log"
    tail -1 "$work/$name.log"
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
        echo "ok   $name fails as it should"
        passed=$((passed + 1))
    else
        echo "FAIL $name passed the flush"
        failed=$((failed + 1))
    fi
}

for name in scan_flush_falling_edge scan_flush_enable_low; do
    printf 'read_db %s\nsource %s\nwrite_verilog %s\n' "$database" "$root/tests/cases/$name.tcl" "$work/$name.v" \
        > "$work/$name.write.tcl"
    openroad -no_init -no_splash -exit "$work/$name.write.tcl" 2>&1 | grep '^case:'
    CHANNEL_NETLIST=$work/$name.v SCAN_WORK=$work/$name "$root/tests/scan_flush/run.sh" nfc_channel \
        > "$work/$name.log" 2>&1
    status=$?
    case $name in
        scan_flush_falling_edge) expect $name '^FAIL chain [0-9]+ flushed with a length of' $status ;;
        scan_flush_enable_low) expect $name '^FAIL chain [0-9]+: [0-9]+ of [0-9]+ bits wrong' $status ;;
    esac
done

CHANNEL_NETLIST=$work/missing.v SCAN_WORK=$work/missing "$root/tests/scan_flush/run.sh" nfc_channel \
    > "$work/scan_flush_missing.log" 2>&1
expect scan_flush_missing '^FAIL netlist .* is missing' $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
