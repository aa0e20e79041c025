#!/bin/sh
set -u
cd "$(dirname "$0")/.."

limit=5300
build=build/throughput_depths
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/nfc.json"))["files"]))')
mkdir -p $build

# the kit's cell model does not build in Verilator, so the clock gate is modelled from its
# Liberty function: a latch open while CLK is low, ANDed with CLK
cat > $build/cells.v <<'CELLS'
module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
CELLS

threads=${THREADS:-4}
passed=0
failed=0
for depth in 2 4 8; do
    obj=$build/depth$depth
    if ! verilator --binary --timing --timescale 1ns/1ps -O1 -j $threads \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            --x-initial unique --x-assign unique -DNFC_DIE_QUEUE_DEPTH=$depth \
            --top-module nfc_tb -Irtl --Mdir $obj -o bench \
            $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
            $build/cells.v $files tb/axi_mem.sv tb/nand_die.sv tb/nfc_tb.sv > $obj.build.log 2>&1; then
        echo "depth $depth: the bench does not build, see $obj.build.log"
        failed=$((failed + 3))
        continue
    fi

    # the stalled run holds AWREADY and WREADY low in 30% of cycles at random, with 64-cycle holds
    for stream in random runs4 stalled; do
        log=$obj.$stream.log
        if [ $stream = stalled ]; then
            figure=stalled_page_cycles
            $obj/bench +test=stalls +reads_per_die=4 +seed=$depth +period_ns=8.51 > $log 2>&1
        else
            figure=page_cycles
            $obj/bench +test=workload +stream=$stream +seed=$depth +period_ns=8.51 > $log 2>&1
        fi
        cycles=$(sed -n "s/^FIGURE $figure \([0-9][0-9]*\)\$/\1/p" $log | tail -n 1)
        if ! grep -q '^BENCH PASS$' $log; then
            verdict="FAIL (the run failed, see $log)"
        elif [ -z "$cycles" ] || [ "$cycles" -gt $limit ]; then
            verdict="FAIL (over $limit)"
        else
            verdict="pass"
        fi
        echo "depth $depth, $stream stream: page_cycles ${cycles:-none}, $verdict"
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
