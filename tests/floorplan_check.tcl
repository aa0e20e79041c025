# usage: LEVEL=nfc_channel [DATABASE=...] [SETTINGS=...] openroad -no_init -exit tests/floorplan_check.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "nfc_channel"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/3_2_detail.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/config.mk"}]

# targets of the floorplan and of scan
set targets [dict create \
    nfc_channel {utilization 52.0 aspect 2.0 orient MX chains {clk clk clk ring_clk} south_prefix phy_} \
    nfc {utilization 0 aspect 0 orient R0 chains {clk clk clk clk clk clk ring_clk ring_clk} south_prefix phy}]
set target [dict get $targets $level]
set signal_top Metal5
set supply_layer [dict get {nfc_channel TopMetal1 nfc TopMetal2} $level]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}

# flow settings, as make exports them
set settings [dict create]
set stream [open $settings_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream

if {[dict get $settings MAX_ROUTING_LAYER] ne $signal_top} {
    fail "signal routing ends on [dict get $settings MAX_ROUTING_LAYER], not $signal_top"
} else {
    pass "signal routing ends on $signal_top"
}
if {[dict get $settings PIN_LAYER] ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "pins on [dict get $settings PIN_LAYER], above the signal layers"
}
if {[dict get $settings SCAN_CHAINS] ne [dict get $target chains]} {
    fail "scan chains on [dict get $settings SCAN_CHAINS], not [dict get $target chains]"
} else {
    pass "[llength [dict get $target chains]] scan chains on [lsort -unique [dict get $target chains]]"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_setting [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
if {$die_setting ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    fail "die is not the DIE_AREA setting"
}
# about twice as wide as tall: the width is set by the page buffers and their
# gap, the height by the utilization, which gives 2.13
set aspect [expr {double([$core dx]) / [$core dy]}]
if {[dict get $target aspect] > 0 && abs($aspect - [dict get $target aspect]) > 0.15} {
    fail [format "core aspect %.2f, not about %.1f" $aspect [dict get $target aspect]]
} else {
    pass [format "core %.1f x %.1f um, aspect %.2f" [um [$core dx]] [um [$core dy]] $aspect]
}

# macros: orientation, flush with the core, firm, clear of cells by the halo
set halo_x [expr {round([dict get $settings MACRO_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_HALO_Y] * $dbu)}]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ne [dict get $target orient]} {
        fail "$name is [$macro getOrient], not [dict get $target orient]"
    }
    if {[$macro getPlacementStatus] ne "FIRM"} {
        fail "$name is not firm"
    }
    set edges {}
    foreach {edge side} [list xMin west xMax east yMin south yMax north] {
        if {[$box $edge] == [$core $edge]} {
            lappend edges $side
        }
    }
    if {$level eq "nfc_channel" && ("south" ni $edges || ([llength $edges] < 2))} {
        fail "$name is not flush with the south edge and a side edge"
    } elseif {$level eq "nfc" && [string match RM_* [[$macro getMaster] getName]] && "north" ni $edges} {
        fail "$name is not against the north edge of the strip"
    } else {
        pass "$name [$macro getOrient], flush $edges"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
            && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside a macro keep-out"
} else {
    pass "no cell inside the macro keep-outs"
}

# utilization: cells of the scan netlist and macros over the core; repair
# buffers and inverters added since are left out
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set added 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(input|output|place|rebuffer|split|wire|max_cap|max_length|hold)\d+$} [$inst getName]]} {
        set master [$inst getMaster]
        set added [expr {$added + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * ($cell_area - $added + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# the outline is set from the target at RTL freeze, so the scan netlist
# stands within a point of it
set message [format "utilization %.1f%% (target %.0f%%), %.1f%% with repair buffers" \
    $utilization [dict get $target utilization] $placed_utilization]
if {[dict get $target utilization] > 0 && abs($utilization - [dict get $target utilization]) > 1.0} {
    fail $message
} else {
    pass $message
}

# pins: layers, sides, clock at the centre of the north edge
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    lappend wrong_layer $name
                }
            }
        }
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {[[$box getTechLayer] getName] ne [dict get $settings PIN_LAYER]} {
        lappend wrong_layer $name
    }
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "other")}]
    set expected [expr {[string match "[dict get $target south_prefix]*" $name] ? "south" : "north"}]
    if {$side ne $expected} {
        lappend wrong_side $name
    }
    if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 20 * $dbu} {
        fail "clk is [format %.1f [um [expr {([$box xMin] + [$box xMax]) / 2 - $centre}]]] um from the centre"
    }
}
if {[llength $wrong_side]} {
    fail "[llength $wrong_side] pins on the wrong edge: [lrange $wrong_side 0 9]"
} else {
    pass "pins on their edges"
}
if {[llength $wrong_layer]} {
    fail "[llength $wrong_layer] pins on the wrong layer: [lrange [lsort -unique $wrong_layer] 0 9]"
} else {
    pass "signal pins on [dict get $settings PIN_LAYER], supply pins on $supply_layer"
}

# page buffers' gap holds the phy pins
if {$level eq "nfc_channel"} {
    set boxes [lsort -integer -index 0 [lmap macro $macros {list [[$macro getBBox] xMin] [[$macro getBBox] xMax]}]]
    set gap_west [lindex $boxes 0 1]
    set gap_east [lindex $boxes 1 0]
    set outside 0
    foreach bterm [$block getBTerms] {
        if {[string match phy_* [$bterm getName]]} {
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {[$box xMin] < $gap_west || [$box xMax] > $gap_east} {
                incr outside
            }
        }
    }
    if {$outside} {
        fail "$outside phy pins outside the gap between the page buffers"
    } else {
        pass [format "phy pins inside the %.1f um gap between the page buffers" [um [expr {$gap_east - $gap_west}]]]
    }
}

# the top: channels of at most 25 um between neighbouring partitions
if {$level eq "nfc"} {
    set partitions [lsort -integer -index 0 [lmap macro $macros {
        if {[[$macro getMaster] getName] ne "nfc_channel"} continue
        list [[$macro getBBox] xMin] [[$macro getBBox] xMax] [$macro getName]
    }]]
    set widths {}
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
        lappend widths [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    }
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] partitions, not 4"
    } elseif {[tcl::mathfunc::max {*}$widths] > 25.0 || [tcl::mathfunc::min {*}$widths] < 0.0} {
        fail "channels between the partitions of $widths um, not 0 to 25 um"
    } else {
        pass "channels between the partitions of $widths um"
    }
}

# the top: placement regions, each unit's cells inside its own and each
# region where the plan puts it
proc region_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
        return {}
    }
    set box [lindex [$region getBoundaries] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ports_span {patterns} {
    set spans {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                lappend spans [$box xMin] [$box xMax]
            }
        }
    }
    return [list [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
}
proc overlap {west east low high} {
    return [expr {max(0, min($east, $high) - max($west, $low))}]
}
if {$level eq "nfc"} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set units {u_slice0 u_slice1 u_slice2 u_slice3 u_axi_wr u_axi_rd u_cpl_q u_desc_q u_dispatch}
    set srams {}
    foreach macro $macros {
        dict set srams [[$macro getMaster] getName] [$macro getBBox]
    }
    foreach unit $units {
        set box [region_box $unit]
        if {![llength $box]} {
            fail "no region of one box for $unit"
            continue
        }
        lassign $box west south east north
        set group [$block findGroup $unit]

        # members inside, and every register of the unit a member; pipeline
        # stages stay free
        set outside 0
        set area 0.0
        foreach inst [$group getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] < $west || [$cell xMax] > $east || [$cell yMin] < $south || [$cell yMax] > $north} {
                incr outside
            }
            set area [expr {$area + double([$cell getDX]) * [$cell getDY]}]
        }
        set strays 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match $unit.* $name] && ![string match *pipe* $name]
                && ([$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $unit)} {
                incr strays
            }
        }
        set utilization [expr {100.0 * $area / (double($east - $west) * ($north - $south))}]
        if {$outside || $strays} {
            fail "$unit: $outside cells outside its region, $strays of its own cells not in its group"
        } else {
            pass [format "%s: %d cells inside its region of %.1f x %.1f um, %.0f%% full" $unit \
                [llength [$group getInsts]] [um [expr {$east - $west}]] [um [expr {$north - $south}]] $utilization]
        }

        # where the plan puts it
        if {[regexp {^u_slice(\d)$} $unit -> index]} {
            set partition [[$block findInst u_chan$index] getBBox]
            set pins {}
            foreach iterm [[$block findInst u_chan$index] getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] yMax] >= [$partition yMax]} {
                    lappend pins [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
                }
            }
            set low [tcl::mathfunc::min {*}$pins]
            set high [tcl::mathfunc::max {*}$pins]
            set placed [expr {$south >= [$partition yMax] + $halo_y && $south - [$partition yMax] < $halo_y + $row_height
                && $west >= [$partition xMin] && $east <= [$partition xMax]
                && [overlap $west $east $low $high] >= 0.9 * ($high - $low)}]
            set plan "on the north edge of u_chan$index, over its pins"
        } elseif {$unit in {u_axi_wr u_axi_rd}} {
            lassign [ports_span [expr {$unit eq "u_axi_wr" ? {m_axi_aw* m_axi_w* m_axi_b*} : {m_axi_ar* m_axi_r*}}]] low high
            set placed [expr {[$core yMax] - $north <= 2 * $row_height && [overlap $west $east $low $high] > 0}]
            set plan "against the north edge, under its AXI4 pins"
        } else {
            # under the SRAM's pins or beside it, the dispatcher also beside
            # the descriptor queue
            set ram [dict get $srams [expr {$unit eq "u_cpl_q" ? "RM_IHPSG13_1P_256x32_c2_bm_bist" : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]]
            set under [expr {[$ram yMin] - $north}]
            set beside [expr {max([$ram xMin] - $east, $west - [$ram xMax])}]
            set placed [expr {($under >= $halo_y && $under < $halo_y + $row_height
                               && [overlap $west $east [$ram xMin] [$ram xMax]] > 0)
                || ($beside >= $halo_x && $beside < $halo_x + $row_height
                    && [overlap $south $north [$ram yMin] [$ram yMax]] > 0)}]
            if {$unit eq "u_dispatch" && !$placed && [llength [region_box u_desc_q]]} {
                lassign [region_box u_desc_q] queue_west queue_south queue_east queue_north
                set placed [expr {($west == $queue_east || $east == $queue_west)
                    && [overlap $south $north $queue_south $queue_north] > 0}]
            }
            set plan "against its SRAM"
        }
        if {$placed} {
            pass "$unit $plan"
        } else {
            fail "$unit is not $plan"
        }
    }
    set pipes 0
    foreach inst [$block getInsts] {
        if {[string match *pipe* [$inst getName]] && [$inst getGroup] ne "NULL"} {
            incr pipes
        }
    }
    if {$pipes} {
        fail "$pipes pipeline cells in a region"
    } else {
        pass "pipeline cells free"
    }
}

# the top: every PHY port's buffer within 20 um of its pin
if {$level eq "nfc"} {
    set far {}
    foreach bterm [$block getBTerms] {
        if {![string match phy* [$bterm getName]]} {
            continue
        }
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set nearest ""
        foreach iterm [[$bterm getNet] getITerms] {
            set box [[$iterm getInst] getBBox]
            set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
            set distance [expr {hypot($dx, $dy) / $dbu}]
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
                && ($nearest eq "" || $distance < $nearest)} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > 20.0} {
            lappend far [$bterm getName]
        }
    }
    if {[llength $far]} {
        fail "[llength $far] PHY ports without a buffer within 20 um: [lrange $far 0 9]"
    } else {
        pass "every PHY port has its buffer within 20 um of the pin"
    }
}

# scan chains, traced from scan_in to scan_out
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input {CLK A} {
                    set pin [$driver findITerm $input]
                    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                        set next [$pin getNet]
                        break
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
}
proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend loads {*}[through_buffers [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
            && [reaches_port [[$inst findITerm X] getNet] $port]} {
            return 1
        }
    }
    return 0
}
set stitched 0
set chain_clocks [dict get $target chains]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set clocks {}
    set segments 0
    while {1} {
        set next {}
        foreach iterm [through_buffers $net] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || [regexp {^scan_in\[(\d+)\]$} $pin]} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
        if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            dict incr clocks [lindex [dict get $settings BLOCK_SCAN_CHAINS] $index]
            incr segments
            continue
        }
        set last $inst
        dict incr clocks [clock_of $last]
        incr length
        set net [[$last findITerm Q] getNet]
    }
    set reaches [reaches_port $net "scan_out\[$chain\]"]
    set expected [lindex $chain_clocks $chain]
    if {!$reaches || $length + $segments == 0} {
        fail "chain $chain does not run from scan_in to scan_out ($length flops)"
    } elseif {[dict keys $clocks] ne [list $expected]} {
        fail "chain $chain mixes clocks: $clocks"
    } elseif {$last ne "" && [regexp {(^|\.)stage1\$} [$last getName]]} {
        fail "chain $chain ends on the first stage of a synchronizer"
    } else {
        pass "chain $chain: $length flops and $segments partition chains on $expected"
    }
    incr stitched $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    } elseif {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] has no scan twin"
    }
}
if {$stitched != $flops} {
    fail "$stitched of $flops scan flops are on a chain"
} else {
    pass "all $flops scan flops on a chain"
}

# pin order: every signal pin on the edge, layer and position along the edge
# that the pin order document gives (PIN_ORDER names another copy)
namespace eval pin_order {
    variable document [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "doc/pin_order.rst"}]
    variable level $::level

    # rows of every list-table whose name is the level and an edge
    proc documented_rows {} {
        variable document
        variable level
        set rows {}
        set table ""
        set stream [open $document]
        foreach line [split [read $stream] \n] {
            if {[regexp {^\.\. list-table::} $line]} {
                set table ""
            } elseif {[regexp {^   :name: (\S+)} $line -> name]} {
                set table [expr {[regexp "^${level}-(north|south)" $name -> edge] ? $edge : ""}]
                set header 1
            } elseif {$table ne "" && [regexp {^   \* - (.*)$} $line -> cell]} {
                set header [expr {$header == 1 ? 2 : 0}]
                if {!$header} {
                    lappend rows [list $table [string trim $cell]]
                }
            } elseif {$table ne "" && !$header && [regexp {^     -\s*(.*)$} $line -> cell]} {
                lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
            } elseif {[regexp {^\S} $line]} {
                set table ""
            }
        }
        close $stream
        return $rows
    }

    proc range {text} {
        if {[regexp {^(-?\d+) to (-?\d+)$} $text -> first last]} {
            return [list $first $last]
        }
        return [list $text $text]
    }

    # pin name to edge, position from the west and layer, as documented
    proc documented {} {
        set pins [dict create]
        foreach row [documented_rows] {
            lassign $row edge positions port bits layer
            lassign [range $positions] first last
            set port [string trim $port `]
            if {$bits eq ""} {
                if {$first != $last} {
                    ::fail "pin order: $port spans $positions without bits"
                }
                dict set pins $port [list $edge $first $layer]
                continue
            }
            lassign [range $bits] first_bit last_bit
            set step [expr {$last_bit >= $first_bit ? 1 : -1}]
            if {abs($last_bit - $first_bit) != $last - $first} {
                ::fail "pin order: $port bits $bits on pins $positions"
            }
            for {set position $first; set bit $first_bit} {$position <= $last} {incr position; incr bit $step} {
                dict set pins "$port\[$bit\]" [list $edge $position $layer]
            }
        }
        return $pins
    }

    # pin name to edge, position from the west and layer, in the database
    proc placed {} {
        set block $::block
        set die [$block getDieArea]
        set edges [dict create]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set edge [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "other")}]
            dict lappend edges $edge [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName] [[$box getTechLayer] getName]]
        }
        set pins [dict create]
        dict for {edge list} $edges {
            set position 0
            foreach pin [lsort -integer -index 0 $list] {
                dict set pins [lindex $pin 1] [list $edge [incr position] [lindex $pin 2]]
            }
        }
        return $pins
    }

    set expected [expr {[file readable $document] ? [documented] : {}}]
    set actual [placed]
    set wrong {}
    dict for {name place} $actual {
        if {![dict exists $expected $name]} {
            lappend wrong "$name not documented"
        } elseif {$place ne [dict get $expected $name]} {
            lappend wrong "$name at [join $place { }], documented [join [dict get $expected $name] { }]"
        }
    }
    dict for {name place} $expected {
        if {![dict exists $actual $name]} {
            lappend wrong "$name documented but not in the database"
        }
    }
    if {![dict size $expected]} {
        ::fail "pin order: no pins of $level in $document"
    } elseif {[llength $wrong]} {
        ::fail "pin order: [llength $wrong] pins out of the order of $document: [join [lrange $wrong 0 3] {; }]"
    } else {
        ::pass "pin order: [dict size $actual] pins as $document gives them"
    }
}

puts "[expr {[llength $failures] ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}]"
if {[llength $failures]} {
    exit 1
}
