#!/bin/bash
# The kit's antenna deck made stricter, as the sign-off tool's closing notes
# give it for ihp-sg13g2: a gate counts as protected on a layer only if a
# diode (or a driver's diffusion) joins its net on that layer or below. The
# deck is written at run time from the kit's, into the work folder. Each GDS
# is read flat, with the metal and gates inside the SRAMs, which neither the
# router's check_antennas nor sign-off's antenna check sees.
# usage: tests/antenna_strict/run.sh [LABEL=GDS:TOPCELL ...]
#   default: the bases of both levels
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/owncheck/antenna_strict}
threads=${THREADS:-8}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ $# -eq 0 ]; then
    set -- "nfc_channel=$root/build/nfc_channel/6_final.gds:nfc_channel" "nfc=$root/build/nfc/6_final.gds:nfc"
fi
if [ ! -f "$deck_dir/antenna.drc" ] || ! command -v klayout >/dev/null; then
    echo "FAIL no klayout or no antenna deck in $deck_dir"
    exit 1
fi
mkdir -p "$work"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
# the three edits must each have taken
if grep -q 'area(d) > 0.16 ? 1 : 0' "$work/strict.drc" || ! grep -q '"d" => diode, var =>' "$work/strict.drc" \
    || ! grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$work/strict.drc"; then
    echo "FAIL the kit's antenna deck no longer takes the stricter edits"
    exit 1
fi
failed=0
for argument in "$@"; do
    label=${argument%%=*}
    rest=${argument#*=}
    gds=${rest%:*}
    top=${rest##*:}
    report=$work/$label.lyrdb
    rm -f "$report"
    if [ ! -f "$gds" ]; then
        echo "FAIL $label: no GDS $gds"
        failed=1
        continue
    fi
    start=$(date +%s)
    if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
        -rd threads="$threads" > "$work/$label.log" 2>&1; then
        echo "FAIL $label: the deck stopped, see $work/$label.log"
        failed=1
        continue
    fi
    echo "$label: deck ran in $(( $(date +%s) - start )) s"
    python3 "$root/tests/antenna_strict/ratios.py" "$label" "$report" || failed=1
done
exit $failed
