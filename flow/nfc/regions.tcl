# OpenROAD's global and detailed placers keep every cell outside a region's
# group out of the region, whatever its type, so a region holds its unit's
# registers and the logic that feeds only them. Pipeline stages stay free.
set ::region_units {u_slice0 u_slice1 u_slice2 u_slice3 u_axi_wr u_axi_rd u_cpl_q u_desc_q u_dispatch}

proc unit_of_name {name} {
    set unit [lindex [split $name .] 0]
    if {$unit ni $::region_units || [string match *pipe* $name]} {
        return ""
    }
    return $unit
}

# The unit of each cell: its own name's, or for unnamed logic the one unit
# whose registers its outputs reach through logic alone. Logic that reaches
# ports, macros, several units or none is left free.
proc region_members {} {
    set block [ord::get_db_block]
    set owner [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        if {[$master isSequential] || [regexp {^u_\w+\.} $name]} {
            dict set owner $inst [unit_of_name $name]
        } elseif {[string match sg13g2_tie* [$master getName]]} {
            dict set owner $inst ""
        } else {
            lappend pending $inst
        }
    }

    # logic in reverse order of depth, each cell after all its loads
    set order {}
    set state [dict create]
    foreach start $pending {
        if {[dict exists $state $start]} {
            continue
        }
        set stack [list [list $start 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] inst expanded
            set stack [lrange $stack 0 end-1]
            if {$expanded} {
                lappend order $inst
                continue
            }
            if {[dict exists $state $inst]} {
                continue
            }
            dict set state $inst 1
            lappend stack [list $inst 1]
            foreach load [cell_loads $inst] {
                if {![dict exists $owner $load] && ![dict exists $state $load] && [[$load getMaster] getType] eq "CORE"
                    && ![[$load getMaster] isBlock]} {
                    lappend stack [list $load 0]
                }
            }
        }
    }
    foreach inst $order {
        set unit "-"
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} {
                set unit ""
                break
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                set load_unit [expr {[dict exists $owner $load_inst] ? [dict get $owner $load_inst] : ""}]
                if {$unit eq "-"} {
                    set unit $load_unit
                } elseif {$unit ne $load_unit} {
                    set unit ""
                }
            }
        }
        dict set owner $inst [expr {$unit eq "-" ? "" : $unit}]
    }

    set members [dict create]
    foreach unit $::region_units {
        dict set members $unit {}
    }
    dict for {inst unit} $owner {
        if {$unit ne ""} {
            dict lappend members $unit $inst
        }
    }
    return $members
}

proc cell_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
        }
    }
    return $loads
}

proc cells_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        incr area [expr {wide([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# x span of a set of pins, instance pins or ports
proc pins_span {pins} {
    set low ""
    set high ""
    foreach pin $pins {
        if {[string match *dbBTerm* $pin]} {
            set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
        } else {
            set box [$pin getBBox]
        }
        if {$low eq "" || [$box xMin] < $low} {
            set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
            set high [$box xMax]
        }
    }
    return [list $low $high]
}

proc ports_matching {patterns} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend ports $bterm
            }
        }
    }
    if {![llength $ports]} {
        error "no port matches $patterns"
    }
    return $ports
}

proc find_master_inst {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            return $inst
        }
    }
    error "no $master_name"
}

# row and site grid of the core
proc snap_down {value origin pitch} {
    return [expr {$origin + ($value - $origin) / $pitch * $pitch}]
}
proc snap_up {value origin pitch} {
    return [expr {$origin + ($value - $origin + $pitch - 1) / $pitch * $pitch}]
}

proc make_region {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $region
}

proc plan_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set row [[lindex [$block getRows] 0] getSite]
    set row_height [$row getHeight]
    set site_width [$row getWidth]
    set density $::env(REGION_DENSITY)
    set channel [expr {round($::env(REGION_CHANNEL) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
    set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]

    # Rows are cut for the keep-out above each partition too, so a slice
    # starts above it. Two rows along the north edge stay free for the
    # ports' buffers, which the legalizer would otherwise push out under
    # the regions there.
    set lane [expr {2 * $row_height}]
    set members [region_members]
    proc rows_for {area width} {
        upvar density density row_height row_height
        return [expr {int(ceil($area / $density / $width / $row_height)) * $row_height}]
    }
    proc width_for {area height} {
        upvar density density site_width site_width
        return [expr {int(ceil($area / $density / $height / $site_width)) * $site_width}]
    }

    # slices over their partition's pins, as wide as the pins
    set north_floor [$core yMin]
    foreach channel_index {0 1 2 3} {
        set unit u_slice$channel_index
        set partition [$block findInst u_chan$channel_index]
        set box [$partition getBBox]
        set pins {}
        foreach iterm [$partition getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] yMax] >= [$box yMax]} {
                lappend pins $iterm
            }
        }
        lassign [pins_span $pins] west east
        set west [snap_down $west [$core xMin] $site_width]
        set east [snap_up $east [$core xMin] $site_width]
        set south [snap_up [expr {[$box yMax] + $halo_y}] [$core yMin] $row_height]
        set area [cells_area [dict get $members $unit]]
        set north [expr {$south + [rows_for $area [expr {$east - $west}]]}]
        dict set boxes $unit [list $west $south $east $north]
        set north_floor [expr {max($north_floor, $north + $channel)}]
    }

    # the AXI4 units under their pins. The write merge widens about its
    # pins' centre when the strip is too shallow for it, and the read router
    # then starts east of it.
    set top [expr {[$core yMax] - $lane}]
    set depth [expr {($top - $north_floor) / $row_height * $row_height}]
    set after [$core xMin]
    foreach {unit patterns} {
        u_axi_wr {m_axi_aw* m_axi_w* m_axi_b*}
        u_axi_rd {m_axi_ar* m_axi_r*}
    } {
        lassign [pins_span [ports_matching $patterns]] west east
        set span [expr {$east - $west}]
        set west [snap_down [expr {max($west, $after)}] [$core xMin] $site_width]
        set east [snap_up [expr {max($east, $west + $span)}] [$core xMin] $site_width]
        set area [cells_area [dict get $members $unit]]
        set height [rows_for $area [expr {$east - $west}]]
        if {$height > $depth} {
            set height $depth
            set width [width_for $area $height]
            if {$unit eq "u_axi_wr"} {
                set west [snap_down [expr {($west + $east - $width) / 2}] [$core xMin] $site_width]
            }
            set east [expr {$west + $width}]
        }
        dict set boxes $unit [list $west [expr {$top - $height}] $east $top]
        set after $east
    }

    # The queues against their SRAMs: under the SRAM's pins, side by side
    # from the core's edge, where the band under it holds them within the
    # SRAM's width, and otherwise beside it from the strip's top to the
    # slices' channel, growing towards the centre.
    foreach {master units side} {
        RM_IHPSG13_1P_256x64_c2_bm_bist {u_desc_q u_dispatch} west
        RM_IHPSG13_1P_256x32_c2_bm_bist {u_cpl_q} east
    } {
        set ram_box [[find_master_inst $master] getBBox]
        set ceiling [snap_down [expr {[$ram_box yMin] - $halo_y}] [$core yMin] $row_height]
        set depth [expr {($ceiling - $north_floor) / $row_height * $row_height}]
        set widths [lmap unit $units {
            expr {$depth > 0 ? [width_for [cells_area [dict get $members $unit]] $depth] : 0}
        }]
        if {$depth > 0 && [tcl::mathop::+ {*}$widths] <= [$ram_box getDX]} {
            set south [expr {$ceiling - $depth}]
            set north $ceiling
            set edge [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
        } else {
            set depth [expr {([$core yMax] - $lane - $north_floor) / $row_height * $row_height}]
            set north [expr {[$core yMax] - $lane}]
            set south [expr {$north - $depth}]
            set edge [expr {$side eq "west" ? [snap_up [expr {[$ram_box xMax] + $halo_x}] [$core xMin] $site_width]
                                            : [snap_down [expr {[$ram_box xMin] - $halo_x}] [$core xMin] $site_width]}]
        }
        foreach unit $units {
            set width [width_for [cells_area [dict get $members $unit]] $depth]
            if {$side eq "west"} {
                dict set boxes $unit [list $edge $south [expr {$edge + $width}] $north]
                set edge [expr {$edge + $width}]
            } else {
                dict set boxes $unit [list [expr {$edge - $width}] $south $edge $north]
                set edge [expr {$edge - $width}]
            }
        }
    }

    # no region may overlap another, a macro or its keep-out
    set placed {}
    dict for {unit box} $boxes {
        lassign $box west south east north
        if {$west < [$core xMin] || $east > [$core xMax] || $south < [$core yMin] || $north > [$core yMax]
            || $east <= $west || $north <= $south} {
            error "region $unit ([region_text $box]) does not fit the core"
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set keep [$inst getBBox]
            set sram [string match RM_* [[$inst getMaster] getName]]
            set margin_x [expr {$sram ? $halo_x : 0}]
            set margin_y [expr {$sram ? $halo_y : 0}]
            if {$west < [$keep xMax] + $margin_x && [$keep xMin] - $margin_x < $east
                && $south < [$keep yMax] + $margin_y && [$keep yMin] - $margin_y < $north} {
                error "region $unit ([region_text $box]) overlaps [$inst getName]"
            }
        }
        foreach {other other_box} $placed {
            lassign $other_box other_west other_south other_east other_north
            if {$west < $other_east && $other_west < $east && $south < $other_north && $other_south < $north} {
                error "regions $unit and $other overlap"
            }
        }
        lappend placed $unit $box
    }

    foreach unit $::region_units {
        set box [dict get $boxes $unit]
        set insts [dict get $members $unit]
        make_region $unit $box $insts
        lassign $box west south east north
        set area [expr {double($east - $west) * ($north - $south)}]
        puts [format "regions: %-10s %5d cells %8.0f um2 in %s, %.0f%%" $unit [llength $insts] \
            [expr {[cells_area $insts] / double($dbu) / $dbu}] [region_text $box] \
            [expr {100.0 * [cells_area $insts] / $area}]]
    }
}

proc region_text {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lmap value $box {expr {double($value) / $dbu}}] west south east north
    return [format "%.1f x %.1f um at (%.1f, %.1f)" [expr {$east - $west}] [expr {$north - $south}] $west $south]
}

# Buffers, inverters and ties that repair and the clock tree add join no
# group, and the legalizer would move them out of a region to its edge.
# Each one inside a region joins that region's group before legalization.
proc join_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    if {![llength $regions]} {
        return
    }
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
            || ![regexp {^sg13g2_(buf|inv|dlygate|tie)} [$master getName]] || [string match *pipe* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region $regions {
            lassign $region west south east north group
            if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined added cells joined their region"
}
