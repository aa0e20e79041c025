# spare figures of a placed database: openroad -no_init -exit runs/nfc-1.1/spares.tcl,
# with DATABASE naming it
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set clusters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area $inst]}]
        continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        set spare_area [expr {$spare_area + [area $inst]}]
        incr spare_cells
        dict set clusters $cluster 1
    }
}
puts [format "clusters %d, spare cells %d, spare area %.1f um2" [dict size $clusters] $spare_cells $spare_area]
puts [format "core %.0f um2, macros %.0f um2, standard cells %.0f um2" $core_area $macro_area $cell_area]
puts [format "standard cells over the core outside macros: %.2f%%, %.2f%% without spares" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]]

# each placement region's cells over its area
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set region_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    set inside 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set inside [expr {$inside + [area $inst]}]
            if {[string match spare_* [$inst getName]]} {
                set spares [expr {$spares + [area $inst]}]
            }
        }
    }
    puts [format "region %-10s %6.2f%%, %6.2f%% without spares" [$region getName] \
        [expr {100 * $inside / $region_area}] [expr {100 * ($inside - $spares) / $region_area}]]
}

# the farthest register from its nearest cluster, centre to centre
set centres {}
foreach cluster [dict keys $clusters] {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "spare_${cluster}_*" [$inst getName]] && ![[$inst getMaster] isSequential]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
if {[llength $centres]} {
    set farthest 0
    set registers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        incr registers
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_register [$inst getName]
        }
    }
    puts [format "%d registers, the farthest %.1f um from a cluster's centre (%s)" $registers \
        [expr {double($farthest) / $dbu}] $far_register]
}
