source $::env(NFC_ROOT)/flow/nfc/load.tcl
load_corners
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAMs leave the tree builder, which would put them on one macro tree
# with the partitions and clock them well before the registers at their pins.
# They join the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm A_CLK]
        lappend srams $inst [[$clock_pin getNet] getName]
        $clock_pin disconnect
    }
}

# Synthesis leaves one tie cell for each constant, and the reset pins of the
# registers without a reset give the high one about 6,000 loads against the
# kit's fanout limit of 8. The loads and ports are taken in bands of 20 um
# from the south, eight at a time, and each eight gets a tie of its own at
# its centre.
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_pins $master]} {
        continue
    }
    set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
    if {$net eq "NULL"} {
        continue
    }

    # Synthesis names a tie's net after one of the ports that it drives. Once
    # that port has moved to another tie, the written netlist would drive the
    # port's name from both ties, so the net takes a name of its own.
    $net rename "constant_[$inst getName]"
    set keyed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend keyed [list $x $y $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
    }
    set keyed [lmap entry $keyed {
        set band [expr {int([lindex $entry 1] / (20 * $dbu))}]
        linsert $entry 0 $band [expr {$band % 2 ? -[lindex $entry 0] : [lindex $entry 0]}]
    }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    for {set first 0} {$first < [llength $keyed]} {incr first 8} {
        if {$first > 0} {
            incr ties
            set tie [odb::dbInst_create $block [$inst getMaster] tie_$ties]
            set tie_net [odb::dbNet_create $block constant_$ties]
            [$tie findITerm [dict get $tie_pins $master]] connect $tie_net
        } else {
            set tie $inst
            set tie_net $net
        }
        set group [lrange $keyed $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry band along load_x load_y term
            if {$tie_net ne $net} {
                $term disconnect
                $term connect $tie_net
            }
            incr x $load_x
            incr y $load_y
        }
        $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
    }
}
puts "cts: $ties tie cells added"
global_connect

# every clock gate at the centre of the bank that it clocks, so that the
# gate is the root of its bank's subtree
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    }
}
detailed_placement

# leaves of at most eight sinks for the kit's fanout limit, with the
# partitions' clock pins balanced against the insertion delay in their view
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets

# each SRAM on the register tree's leaf nearest its clock pin that still has
# room, which the tree builder names after the clock net
foreach {inst root} $srams {
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match "clknet_*_${root}_regs" [$net getName]]} {
            continue
        }
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks >= 8 || [[$driver getMaster] isBlock]} {
            continue
        }
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {!$flops} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock leaf with room for [$inst getName]"
    }
    $clock_pin connect $best
    puts [format "cts: [$inst getName] on [$best getName], %.0f um from its driver" [expr {double($best_distance) / $dbu}]]
}

detailed_placement
check_placement -verbose

save_stage
