#!/bin/bash
# usage: tests/scan_flush/run.sh [nfc_channel|nfc]
# CHANNEL_NETLIST and TOP_NETLIST replace the netlists written from each
# level's newest database, SCAN_WORK the scratch folder
set -u
level=${1:-nfc_channel}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_flush
work=${SCAN_WORK:-$root/build/owncheck/scan_flush/$level}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"
log=$work/results.log
: > "$log"

finish() {
    passed=$(grep -c '^ok ' "$log")
    failed=$(grep -c '^FAIL' "$log")
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}

# a level's netlist into $netlist: the one given, or one written from its
# final or placed database
netlist_of() {
    local name=$1 given=$2 database
    netlist=
    if [ -n "$given" ]; then
        if [ ! -f "$given" ]; then
            echo "FAIL netlist $given of $name is missing" | tee -a "$log"
            return 1
        fi
        echo "netlist of $name from $given"
        netlist=$given
        return 0
    fi
    for database in "$root/build/$name/6_final.odb" "$root/build/$name/3_2_detail.odb"; do
        if [ -f "$database" ]; then
            echo "read_db $database; write_verilog $work/$name.v" > "$work/write_$name.tcl"
            if ! openroad -no_init -no_splash -exit "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1 \
                || [ ! -s "$work/$name.v" ]; then
                echo "FAIL no netlist written from $database" | tee -a "$log"
                return 1
            fi
            echo "netlist of $name written from $database"
            netlist=$work/$name.v
            return 0
        fi
    done
    echo "FAIL $name has no final or placed database under build/$name" | tee -a "$log"
    return 1
}

netlist_of nfc_channel "${CHANNEL_NETLIST:-}" || finish
netlists=$netlist
srams="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
if [ "$level" = nfc ]; then
    netlist_of nfc "${TOP_NETLIST:-}" || finish
    netlists="$netlists $netlist"
    srams="$srams $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
fi

# chains as stitched
TOP=$level NETLISTS="$netlists" OUT=$work \
    openroad -no_init -no_splash -exit "$here/trace.tcl" > "$work/trace.log" 2>&1
grep -E '^(ok |FAIL)' "$work/trace.log" | tee -a "$log"
if [ ! -f "$work/design.vh" ]; then
    echo "FAIL chain trace stopped, see $work/trace.log" | tee -a "$log"
    finish
fi

# cell models from the kit's Liberty, which leaves out the clock gate's latch
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 --Mdir "$work/obj" --top-module scan_flush_tb -o flush \
    -I"$work" "$work/cells.v" "$here/sg13g2_slgcp_1.v" $srams "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $netlists "$here/scan_flush_tb.v" > "$work/build.log" 2>&1
if [ ! -x "$work/obj/flush" ]; then
    echo "FAIL bench did not build, see $work/build.log" | tee -a "$log"
    finish
fi

"$work/obj/flush" +verilator+rand+reset+2 +verilator+seed+1 > "$work/flush.log" 2>&1
grep -E '^(ok |FAIL)' "$work/flush.log" | tee -a "$log"
if ! grep -q '^flush: ' "$work/flush.log"; then
    echo "FAIL flush did not finish, see $work/flush.log" | tee -a "$log"
fi
finish
