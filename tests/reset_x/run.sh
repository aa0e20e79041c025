#!/bin/bash
# usage: tests/reset_x/run.sh [nfc_channel] [nfc]
# RTL names another copy of the rtl folder, WORK another scratch folder
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_x
rtl=${RTL:-$root/rtl}
work=${WORK:-$root/build/owncheck/reset_x}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
levels=${*:-nfc_channel nfc}
mkdir -p "$work"
log=$work/results.log
: > "$log"

for level in $levels; do
    echo "$level" | tee -a "$log"
    files="$rtl/common/*.v $rtl/nfc_channel/*.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    if [ "$level" = nfc ]; then
        files="$files $rtl/nfc/*.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        files="$files $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    fi

    # the kit's models for the SRAMs and the clock gate cell, without their
    # timing checks, since nothing here has a delay
    if ! iverilog -g2005 -gno-specify -DFUNCTIONAL -I"$rtl" -s ${level}_reset_tb -o "$work/$level.vvp" $files \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$here/x_monitor.v" "$here/${level}_reset_tb.v" > "$work/$level.build.log" 2>&1; then
        echo "FAIL $level does not compile, see $work/$level.build.log" | tee -a "$log"
        continue
    fi

    vvp -n "$work/$level.vvp" > "$work/$level.log" 2>&1
    grep -E '^(ok |FAIL|note)' "$work/$level.log" | sort -s -k1,1 | tee -a "$log"
    if ! grep -q 'after release' "$work/$level.log"; then
        echo "FAIL $level simulation did not finish, see $work/$level.log" | tee -a "$log"
    fi
done

passed=$(grep -c '^ok ' "$log")
failed=$(grep -c '^FAIL' "$log")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
