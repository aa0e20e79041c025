# spare clusters for metal-only changes, after global placement and ahead of
# scan stitching and the clock tree. The level's spares.tcl gives the cluster
# centres. Each cluster's gates, diode and ties are placed fixed and left
# alone by repair; its flop stays free, since a fixed flop stops the tree
# builder, and is stitched and clocked like the design's own.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(NFC_ROOT)/flow/$::env(LEVEL)/spares.tcl

set spare_gates {
    mux2 sg13g2_mux2_1
    and2_0 sg13g2_and2_1
    and2_1 sg13g2_and2_1
    or2_0 sg13g2_or2_1
    or2_1 sg13g2_or2_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    buf sg13g2_buf_2
    delay sg13g2_dlygate4sd3_1
    diode sg13g2_antennanp
}
set tie_master [$db findMaster sg13g2_tielo]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_loads 8

# design nets the flop joins: clk, the reset at most of clk's registers, and
# the scan enable. Registers without a reset have theirs tied high.
set clock_net [[$block findBTerm clk] getNet]
set reset_count [dict create]
foreach iterm [$clock_net getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {![$iterm isInputSignal] || $reset eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set tied 0
    foreach driver [[$reset getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        dict incr reset_count [[$reset getNet] getName]
    }
}
if {![dict size $reset_count]} {
    error "no register on [$clock_net getName] has a reset"
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_count] 0]]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_low [$block findNet scan_data_low]
puts "spares: flops on [$clock_net getName], reset [$reset_net getName]"

# keep-outs: macros with their halo, and the rows along the core's edge
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# a footprint lies inside one placement region or outside all of them
proc free_box {x0 y0 x1 y1 keep_outs region_boxes} {
    set core [[ord::get_db_block] getCoreArea]
    set edge [expr {4 * 3780}]
    if {$x0 < [$core xMin] + $edge || $x1 > [$core xMax] - $edge
        || $y0 < [$core yMin] + $edge || $y1 > [$core yMax] - $edge} {
        return 0
    }
    foreach box $keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    foreach box $region_boxes {
        lassign $box bx0 by0 bx1 by1
        set inside [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 && !$inside} {
            return 0
        }
    }
    return 1
}

# one row of each height, rows cut by macros alike
set rows {}
foreach row [$block getRows] {
    dict set row_at [lindex [$row getOrigin] 1] $row
}
set rows [lsort -integer -index 0 [lmap y [dict keys $row_at] {list $y [dict get $row_at $y]}]]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# the gates of a cluster on two rows, half of their width each, and the flop
# on the row above
set half_width 0
foreach {kind master_name} $spare_gates {
    incr half_width [[$db findMaster $master_name] getWidth]
}
incr half_width [expr {4 * [$tie_master getWidth]}]
set half_width [expr {($half_width / 2 + 4 * $site_width) / $site_width * $site_width}]

set cluster 0
set placed_area 0.0
set fixed {}
foreach centre $spare_centres {
    lassign $centre cx cy
    set cx [expr {round($cx * $dbu)}]
    set cy [expr {round($cy * $dbu)}]

    # nearest free footprint of three rows, searched along the row first
    set found 0
    for {set search 0} {$search < 80 && !$found} {incr search} {
        set dy [expr {$search % 2 ? -($search + 1) / 2 : $search / 2}]
        set index [expr {int(round(double($cy - [lindex $rows 0 0]) / $row_height)) + $dy}]
        if {$index < 0 || $index + 2 >= [llength $rows]} {
            continue
        }
        set y0 [lindex $rows $index 0]
        for {set step 0} {$step < 40 && !$found} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {($cx - $half_width / 2 + $sign * $step * 10 * $dbu) / $site_width * $site_width}]
                set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
                if {[free_box $x0 $y0 [expr {$x0 + $half_width}] [expr {$y0 + 3 * $row_height}] $keep_outs $region_boxes]} {
                    set found 1
                    break
                }
            }
        }
    }
    if {!$found} {
        error "spare cluster $cluster at [expr {$cx / $dbu}] [expr {$cy / $dbu}] has no free footprint"
    }

    lappend keep_outs [list $x0 $y0 [expr {$x0 + $half_width}] [expr {$y0 + 3 * $row_height}]]
    set prefix [format spare_%02d $cluster]
    set ties {}
    for {set tie 0} {$tie < 4} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
        set net [odb::dbNet_create $block ${prefix}_low$tie]
        [$inst findITerm L_LO] connect $net
        lappend ties $inst $net
    }
    set members [lmap {inst net} $ties {set inst}]
    set tie_nets [lmap {inst net} $ties {set net}]

    # tie every input, eight loads a tie at most
    set inputs {}
    foreach {kind master_name} $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        lappend members $inst
    }
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
    lappend inputs [$flop findITerm D]
    set loads 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$loads / $tie_loads}]]
        incr loads
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $scan_en_net
    [$flop findITerm SCD] connect $scan_low
    if {$loads > 4 * $tie_loads} {
        error "$prefix has $loads inputs for four ties"
    }

    # two rows of fixed cells, each in its row's orientation
    set x $x0
    set line 0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$line == 0 && $x + $width > $x0 + $half_width} {
            set x $x0
            set line 1
        }
        set row [lindex $rows [expr {$index + $line}] 1]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex $rows [expr {$index + $line}] 0]
        $inst setPlacementStatus FIRM
        lappend fixed $inst
        incr x $width
        set placed_area [expr {$placed_area + double($width) * $row_height / $dbu / $dbu}]
    }
    if {$x > $x0 + $half_width} {
        error "$prefix overflows its footprint"
    }

    set flop_row [lindex $rows [expr {$index + 2}] 1]
    $flop setOrient [$flop_row getOrient]
    $flop setLocation $x0 [lindex $rows [expr {$index + 2}] 0]
    $flop setPlacementStatus PLACED
    set placed_area [expr {$placed_area + double([$flop_master getWidth]) * $row_height / $dbu / $dbu}]

    # a cluster inside a placement region joins its group
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x0 >= [$box xMin] && $x0 < [$box xMax] && $y0 >= [$box yMin] && $y0 < [$box yMax]} {
                set group [$block findGroup [$region getName]]
                if {$group eq "NULL"} {
                    error "region [$region getName] has no group"
                }
                foreach inst [concat $members [list $flop]] {
                    $group addInst $inst
                }
            }
        }
    }
    puts [format "spares: %s at %.2f %.2f" $prefix [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    incr cluster
}
# supplies first, since odb refuses any connection to a dont_touch cell
global_connect
foreach inst $fixed {
    $inst setDoNotTouch 1
}
puts [format "spares: %d clusters, %.1f um2" $cluster $placed_area]
