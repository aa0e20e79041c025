#!/bin/bash
# the top's floorplan check on a placed database with one completion queue
# register out of its region and the region of u_slice2 over u_chan3
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$root/build/owncheck/floorplan_bad
rm -rf "$work"
mkdir -p "$work"
database=$root/build/nfc/3_2_detail.odb
name=floorplan_regions_moved

printf 'read_db %s\nsource %s\nwrite_db %s\n' "$database" "$root/tests/cases/$name.tcl" "$work/$name.odb" \
    > "$work/$name.write.tcl"
openroad -no_init -no_splash -exit "$work/$name.write.tcl" > "$work/$name.write.log" 2>&1
grep '^case:' "$work/$name.write.log"
if [ ! -f "$work/$name.odb" ]; then
    tail -3 "$work/$name.write.log"
    echo "FAIL $name could not be written"
    exit 1
fi
LEVEL=nfc DATABASE=$work/$name.odb openroad -no_init -no_splash -exit tests/floorplan_check.tcl \
    > "$work/$name.log" 2>&1
status=$?
grep '^FAIL' "$work/$name.log"
tail -1 "$work/$name.log"
if [ $status -ne 0 ] && grep -q '^FAIL u_cpl_q: 1 cells outside its region' "$work/$name.log" \
    && grep -q '^FAIL u_slice2 is not on the north edge of u_chan2' "$work/$name.log"; then
    echo "ok   $name fails as it should"
    exit 0
fi
echo "FAIL $name passed the floorplan check"
exit 1
