# the probe's two-gate change, not released: the D input of a clk register in
# the densest part of the partition goes through an and2 of the nearest
# cluster, both inputs on the old net, and an or2 whose other input stays on
# its tie, so that the function is kept and only the timing changes
source $::env(NFC_ROOT)/flow/scripts/eco_spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area in bins of 140 um
set bin [expr {140 * $dbu}]
set density [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    dict incr density "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight] / $dbu}]
}
set densest [lindex [lsort -stride 2 -index 1 -integer -decreasing $density] 0]
lassign $densest column row
puts "probe: densest bin at [expr {$column * 140}] [expr {$row * 140}] um"

# the clk register nearest the bin's centre
set cx [expr {($column + 0.5) * $bin}]
set cy [expr {($row + 0.5) * $bin}]
set best ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm D] eq "NULL"
        || [string match spare_* $name] || [string match u_ring.* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
set data [$best findITerm D]
puts "probe: register [$best getName]"
set both [eco_gate and2 $best eco_probe_and [list A [$data getNet] B [$data getNet]]]
eco_rewire $data [eco_gate or2 $best eco_probe_or [list A $both]]
