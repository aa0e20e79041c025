# one completion queue register moved out of its region to the strip's
# centre, and the region of u_slice2 moved one partition east, over u_chan3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [[$block findGroup u_cpl_q] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {3410 * $dbu}] $y
        puts "case: [$inst getName] moved to x = 3410 um"
        break
    }
}

set region [$block findRegion u_slice2]
set box [lindex [$region getBoundaries] 0]
set shift [expr {round(1700 * $dbu)}]
set moved [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
set members [[$block findGroup u_slice2] getInsts]
odb::dbGroup_destroy [$block findGroup u_slice2]
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block u_slice2]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$moved
set group [odb::dbGroup_create $region u_slice2]
foreach inst $members {
    $group addInst $inst
}
puts "case: region of u_slice2 moved 1700 um east"
