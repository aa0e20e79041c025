#!/bin/bash
# the flat run, functional mode only, on a missing partition netlist, a SPEF
# that stops half way and a top netlist without its partitions
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$root/build/owncheck/flat_sta_bad
views=$root/build/owncheck/flat_sta/placed
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [ ! -f "$views/nfc_channel.v" ] || [ ! -f "$views/nfc.v" ]; then
    echo "FAIL no placed views, run tests/flat_sta/run.sh --placed first"
    echo "0 passed, 1 failed"
    exit 1
fi

# each case: name, expected failure, then the settings that break the run
run_case() {
    local name=$1 pattern=$2
    shift 2
    env MODE=func OUT=$work/$name PROPAGATED=0 CHANNEL_NETLIST=$views/nfc_channel.v TOP_NETLIST=$views/nfc.v \
        CHANNEL_SPEF=none TOP_SPEF=none "$@" \
        sta -no_init -no_splash -exit tests/flat_sta/flat_sta.tcl > "$work/$name.log" 2>&1
    local status=$?
    grep '^FAIL' "$work/$name.log"
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
        echo "ok   $name fails as it should"
        passed=$((passed + 1))
    else
        echo "FAIL $name passed the flat run"
        failed=$((failed + 1))
    fi
}

run_case flat_sta_missing_netlist '^FAIL cannot read netlist' CHANNEL_NETLIST=$work/missing.v
run_case flat_sta_truncated_spef '^FAIL cannot read SPEF' CHANNEL_SPEF=tests/cases/flat_sta_truncated.spef
run_case flat_sta_no_partitions '^FAIL section boundary times is missing' TOP_NETLIST=tests/cases/flat_sta_no_partitions.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
