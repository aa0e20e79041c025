source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage 1 {slow typ fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis leaves one tie cell for each constant, and the reset pins of the
# registers without a reset make that thousands of loads against the kit's
# fanout limit of 8. The loads are taken in bands of 20 um from the south,
# eight at a time, and each eight gets a tie at its centre, the first one the
# original.
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set copies 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_pins $master] || [$inst isDoNotTouch]} {
        continue
    }
    set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set keyed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set band [expr {int($y / (20 * $dbu))}]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $x $y $iterm]
        }
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # a port on the net counts as one of the eight
    set size [expr {8 - [llength [$net getBTerms]]}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
        if {$first > 0} {
            set size 8
            set tie [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$first]
            set tie_net [odb::dbNet_create $block [$net getName]_$first]
            [$tie findITerm [dict get $tie_pins $master]] connect $tie_net
            incr copies
        } else {
            set tie $inst
            set tie_net $net
        }
        set group [lrange $keyed $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry band along load_x load_y iterm
            if {$tie_net ne $net} {
                $iterm disconnect
                $iterm connect $tie_net
            }
            incr x $load_x
            incr y $load_y
        }
        $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
    }
}
puts "cts: $copies tie cells added"
global_connect

# every clock gate at the centre of the bank that it clocks, so that the
# gate is the root of its bank's subtree
set gates 0
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
        continue
    }
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [[$gclk getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        incr gates
    }
}
puts "cts: $gates clock gates moved to their banks"
detailed_placement

# tree, with clusters of at most the Liberty fanout limit
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# the port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# setup first, then hold at every corner, since the page buffers' inputs
# need about 1 ns of hold at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage

# tree and slack
set report [stage_report cts.rpt]
utl::redirectFileBegin $report
report_clock_skew
foreach corner {slow typ fast} {
    report_clock_latency -scene $corner -include_internal_latency
}
utl::redirectFileEnd
stage_summary cts {slow typ fast}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [stage_report cts_setup_slow.rpt]
foreach corner {slow typ fast} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 3 > [stage_report cts_hold_$corner.rpt]
}

# the tree's buffers over the floorplan
save_image -width 2400 -display_option {{Nets/*} false} -display_option {{Instances/StdCells/*} false} \
    -display_option {{Instances/StdCells/Clock tree/*} true} -display_option {{Misc/Instances/Names} false} \
    [stage_report clock_tree.png]
