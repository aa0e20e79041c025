#!/bin/bash
# usage: tests/eco_views/run.sh BASE_DIR ECO_DIR
# limits in TIME_TOLERANCE_PS, CAPACITANCE_TOLERANCE_FF and LATENCY_TOLERANCE_PS,
# figures and log in OUT
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: $0 BASE_DIR ECO_DIR"
    exit 2
fi
base=$(realpath -m "$1")
eco=$(realpath -m "$2")
out=$(realpath -m "${OUT:-$root/build/owncheck/eco_views}")
corners="slow typ fast"

compare() {
    rm -rf "$out/latency"
    mkdir -p "$out/latency"
    echo "check,corner,item,figure,base,eco,difference,limit,result" > "$out/figures.csv"
    echo "base $base"
    echo "eco  $eco"

    # abstract and timing views
    ${PYTHON_EXE:-python3} "$root/tests/eco_views/compare.py" views "$base" "$eco" "$out/figures.csv"

    # libraries of each corner, as the flow reads them
    local settings
    if ! settings=$(make -s -f - PLATFORM_DIR="${FLOW_HOME:-}/platforms/ihp-sg13g2" \
        DESIGN_CONFIG="$root/flow/nfc_channel/config.mk" <<'MAKE'
include $(DESIGN_CONFIG)
libraries:
	@echo "export SLOW_LIB_FILES='$(SLOW_LIB_FILES)' TYP_LIB_FILES='$(TYP_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)'"
MAKE
    ); then
        echo "FAIL cannot read the libraries from flow/nfc_channel/config.mk"
    fi
    eval "$settings"
    export NFC_ROOT=$root LEVEL=nfc_channel

    # clock latency, one corner and build a session, four at a time
    local side corner folder
    for side in base eco; do
        folder=$base
        [ $side = eco ] && folder=$eco
        for corner in $corners; do
            while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
                wait -n
            done
            FOLDER=$folder CORNER=$corner FIGURES=$out/latency/${side}_$corner.figures \
                openroad -no_init -no_splash -threads 1 -exit "$root/tests/eco_views/clock_latency.tcl" \
                > "$out/latency/${side}_$corner.log" 2>&1 &
        done
    done
    wait

    local session
    for side in base eco; do
        for corner in $corners; do
            session=$out/latency/${side}_$corner.log
            grep '^FAIL' "$session"
            if [ ! -s "$out/latency/${side}_$corner.figures" ] && ! grep -q '^FAIL' "$session"; then
                echo "FAIL openroad stopped in the $side session at $corner: $(grep -m1 -E '^(\[ERROR|Error)' "$session")"
            fi
        done
    done
    ${PYTHON_EXE:-python3} "$root/tests/eco_views/compare.py" latency "$out/latency" "$out/figures.csv"
    echo "compared in $(( $(date +%s) - start )) s"
}

mkdir -p "$out"
log=$out/results.log
start=$(date +%s)
compare 2>&1 | tee "$log"
if ! grep -q '^compared in' "$log"; then
    echo "FAIL the comparison stopped before the end" | tee -a "$log"
fi
passed=$(grep -c '^ok ' "$log")
failed=$(grep -c '^FAIL' "$log")
echo "$passed passed, $failed failed" | tee -a "$log"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
