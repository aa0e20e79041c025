#!/bin/bash
# usage: tests/eco_views/bad_input.sh BASE_DIR [OTHER_BUILD_DIR]
# each case edits a copy of BASE_DIR, and a different build of the partition,
# whose clock tree differs, must fail too
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 BASE_DIR [OTHER_BUILD_DIR]"
    exit 2
fi
base=$(realpath -m "$1")
work=$(realpath -m "${WORK:-$root/build/owncheck/eco_views_bad}")
rm -rf "$work"
mkdir -p "$work"
cases=0
failing=0

# The copy links every file of the base and writes the edited file anew, so
# that no edit can reach the base through a link.
copy() {
    local name=$1 file
    mkdir -p "$work/$name/views"
    for file in "$base"/6_final.odb "$base"/6_final.v "$base"/6_final_*.spef "$base"/views/*; do
        ln -s "$file" "$work/$name/${file#"$base"/}"
    done
}

edit() {
    local name=$1 file=$2
    shift 2
    rm "$work/$name/$file"
    "$@" < "$base/$file" > "$work/$name/$file"
}

expect_failure() {
    local name=$1 folder=$2 pattern=$3
    cases=$((cases + 1))
    OUT=$work/$name.out tests/eco_views/run.sh "$base" "$folder" > "$work/$name.log" 2>&1
    local status=$?
    grep '^FAIL' "$work/$name.log"
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
        echo "ok   $name fails as it should"
        failing=$((failing + 1))
    else
        echo "FAIL $name passed the comparison"
    fi
}

copy eco_views_moved_pin
edit eco_views_moved_pin views/nfc_channel.lef sed -f tests/cases/eco_views_moved_pin.sed
expect_failure eco_views_moved_pin "$work/eco_views_moved_pin" '^FAIL abstract: shapes or layers differ on 1 pins: rd_valid$'

copy eco_views_arc_scaled
edit eco_views_arc_scaled views/nfc_channel_slow.lib awk -f tests/cases/eco_views_arc_scaled.awk
expect_failure eco_views_arc_scaled "$work/eco_views_arc_scaled" '^FAIL timing slow: 7 table values differ by more than'

copy eco_views_clock_trunk
edit eco_views_clock_trunk 6_final_slow.spef awk -f tests/cases/eco_views_clock_trunk.awk
expect_failure eco_views_clock_trunk "$work/eco_views_clock_trunk" '^FAIL latency slow clk: '

copy eco_views_truncated_spef
edit eco_views_truncated_spef 6_final_typ.spef awk -f tests/cases/eco_views_truncated_spef.awk
expect_failure eco_views_truncated_spef "$work/eco_views_truncated_spef" '^FAIL cannot read .*6_final_typ.spef'

copy eco_views_missing_view
rm "$work/eco_views_missing_view/views/nfc_channel_fast.lib"
expect_failure eco_views_missing_view "$work/eco_views_missing_view" '^FAIL timing fast: cannot read: missing or empty'

if [ $# -eq 2 ]; then
    expect_failure eco_views_other_build "$(realpath -m "$2")" '^FAIL latency (slow|typ|fast) (clk|ring_clk): '
fi

# antenna figures alone may differ, with a note
copy eco_views_antenna_only
edit eco_views_antenna_only views/nfc_channel.lef sed -f tests/cases/eco_views_antenna_only.sed
OUT=$work/eco_views_antenna_only.out tests/eco_views/run.sh "$base" "$work/eco_views_antenna_only" \
    > "$work/eco_views_antenna_only.log" 2>&1
status=$?
grep '^FAIL' "$work/eco_views_antenna_only.log"
antenna=ok
if [ $status -eq 0 ] && grep -q '^note abstract: antenna figures differ on 1 pins: cmd_valid$' "$work/eco_views_antenna_only.log"; then
    echo "ok   eco_views_antenna_only passes with a note"
else
    echo "FAIL eco_views_antenna_only did not pass with a note"
    antenna=FAIL
fi

echo "$failing of $cases bad inputs fail as they should"
[ "$failing" -eq "$cases" ] && [ $antenna = ok ]
