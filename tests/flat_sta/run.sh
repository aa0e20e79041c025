#!/bin/bash
# usage: tests/flat_sta/run.sh [--placed]; FLAT names another folder for the run
# without an option the final views are read, as flat_sta.tcl names them
# --placed writes each level's netlist from its newest placed database, with
# parasitics estimated from placement and ideal clocks, and reads a top that
# is not placed yet without parasitics
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FLAT:-$root/build/owncheck/flat_sta}
mkdir -p "$work"
log=$work/results.log
: > "$log"
cd "$root"

# views from the placed databases
if [ "${1:-}" = --placed ]; then
    views=$work/placed
    rm -rf "$views"
    mkdir -p "$views"
    export PROPAGATED=0
    for level in nfc_channel nfc; do
        database=
        for stage in 3_2_detail 2_3_pdn 2_2_scan 2_1_floorplan; do
            if [ -f "build/$level/$stage.odb" ]; then
                database=build/$level/$stage.odb
                break
            fi
        done
        if [ -z "$database" ]; then
            echo "FAIL $level has no database under build/$level" | tee -a "$log"
            continue
        fi
        estimate=
        if [[ $database == *3_2_detail.odb ]]; then
            estimate="source \$env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $views/$level.spef"
        fi
        cat > "$views/$level.tcl" <<TCL
define_corners slow fast
read_liberty -corner slow \$env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast \$env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $database
$estimate
write_verilog $views/$level.v
TCL
        if ! openroad -no_init -no_splash -exit "$views/$level.tcl" > "$views/$level.log" 2>&1; then
            echo "FAIL no views written from $database, see $views/$level.log" | tee -a "$log"
            continue
        fi
        echo "views of $level from $database$([ -n "$estimate" ] || echo ', without parasitics')"
    done
    export CHANNEL_NETLIST=$views/nfc_channel.v TOP_NETLIST=$views/nfc.v
    export CHANNEL_SPEF=$views/nfc_channel_CORNER.spef TOP_SPEF=$views/nfc_CORNER.spef
    [ -f "$views/nfc_slow.spef" ] || export TOP_SPEF=none
fi

# one session for each mode and corner, four at a time
for mode in func shift; do
    for corner in slow fast; do
        MODE=$mode CORNER=$corner OUT=$work sta -no_init -no_splash -exit tests/flat_sta/flat_sta.tcl \
            > "$work/${mode}_$corner.log" 2>&1 &
    done
done
wait

for mode in func shift; do
    for corner in slow fast; do
        session=$work/${mode}_$corner.log
        grep -v -E '^(Warning|Error: .*line [0-9]+,)' "$session" | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'
        grep -E '^(ok |FAIL)' "$session" >> "$log"
        if ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$session"; then
            echo "FAIL sta stopped in $mode at $corner, see $session" | tee -a "$log"
        fi
    done
done

passed=$(grep -c '^ok ' "$log")
failed=$(grep -c '^FAIL' "$log")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
