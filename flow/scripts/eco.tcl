set ::clock_tree_built 1
set level_load $::env(NFC_ROOT)/flow/$::env(LEVEL)/load.tcl
if {[file exists $level_load]} {
    source $level_load
    load_corners
} else {
    source $::env(NFC_ROOT)/flow/scripts/load.tcl
    load_stage 0 {slow typ fast}
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

proc minutes {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads. Sign-off scales the capacitance
# 12% up at slow and 12% down at fast.
proc read_extracted {database stem} {
    exec env EXTRACT_DB=$database EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) \
        -no_init -no_splash -exit $::env(NFC_ROOT)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
    set nominal [read [open $stem.spef]]
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        set spef [open ${stem}_$corner.spef w]
        puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# slack under the stage's margins, and slews and loads over the libraries'
# and constraints' own limits
proc misses {} {
    set found {}
    foreach corner {slow typ fast} {
        set scene [sta::find_scene $corner]
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $::env(ECO_SETUP_MARGIN)} {
            lappend found setup_$corner
        }
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $::env(ECO_HOLD_MARGIN)} {
            lappend found hold_$corner
        }
    }
    if {[sta::max_slew_violation_count] > 0} {
        lappend found slew
    }
    if {[sta::max_capacitance_violation_count] > 0} {
        lappend found capacitance
    }
    utl::redirectStringBegin
    report_check_types -max_fanout -violators
    if {[regexp -all -line {VIOLATED} [utl::redirectStringEnd]]} {
        lappend found fanout
    }
    return $found
}

set stem $::env(STAGE_DIR)/[file rootname $::env(STAGE_OUT)]
read_extracted $::env(STAGE_DIR)/$::env(STAGE_IN) ${stem}_before
stage_summary eco_before {slow typ fast}
report_check_types -max_slew -max_capacitance -violators > [stage_report eco_before_electrical.rpt]

# The spare flops' SCE pins hang near the root of the scan_en tree, and at
# the minimum input delay of -0.4 ns seven of them missed hold in shift mode
# by up to 0.227 ns at fast in nfc-1.1-turn. The stage's functional
# constraints hold scan_en by case analysis, so repair_timing never sees
# them: with ECO_SCAN_DELAY each SCE pin gets those delay cells in front.
proc spare_scan_pins {} {
    set pins {}
    if {![info exists ::env(ECO_SCAN_DELAY)]} {
        return $pins
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_flop$} [$inst getName]]} {
            continue
        }
        set pin [$inst findITerm SCE]
        if {![string match *_scan_delay* [[$pin getNet] getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc spare_scan_delays {pins} {
    set block [ord::get_db_block]
    set added 0
    foreach pin $pins {
        set flop [$pin getInst]
        lassign [$flop getLocation] x y
        set net [$pin getNet]
        set stage 0
        foreach master $::env(ECO_SCAN_DELAY) {
            set name [$flop getName]_scan_delay[incr stage]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set next [odb::dbNet_create $block ${name}_net]
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $next
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set net $next
            incr added
        }
        $pin disconnect
        $pin connect $net
    }
    global_connect
    return $added
}

set spare_scan [spare_scan_pins]
set found [misses]
if {[llength $spare_scan]} {
    lappend found spare_scan_enable
}
if {![llength $found]} {
    puts "eco: slack within the margins and no slew or capacitance miss at slow, typ\
        and fast, so $::env(STAGE_IN) is copied to $::env(STAGE_OUT) unchanged"
    file copy -force $::env(STAGE_DIR)/$::env(STAGE_IN) $::env(STAGE_DIR)/$::env(STAGE_OUT)
    stage_summary eco_after {slow typ fast}
    exit
}
puts "eco: repairing [join $found {, }]"

# each cell's master and place, and each signal net's pins with their
# cells' masters and places, to find what the repair changed
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
                [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# cells that the repair left as they were stay where they are, so that their
# wires still reach their pins
proc lock_cells {keep} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $keep $name]} {
            continue
        }
        if {[lrange [dict get $keep $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The router reads a path that turns into a point with a wire extension as
# one diagonal segment and stops (DRT-1010). This walk reads each wire the
# way the router does and returns the nets that it would read so.
proc diagonal_nets {} {
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set op [$decoder next]
        set turn 0
        set next_x -1
        set next_y -1
        while {$op != $odb::dbWireDecoder_END_DECODE} {
            if {$turn} {
                set has_begin 1
                set begin_x $end_x
                set begin_y $end_y
            } else {
                set has_begin 0
            }
            set has_end 0
            set turn 0
            while {1} {
                if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint] x y
                    if {$has_begin} {
                        set end_x $x
                        set end_y $y
                        set has_end 1
                    } else {
                        set begin_x $x
                        set begin_y $y
                        set has_begin 1
                    }
                } elseif {($op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA) && !$has_begin} {
                    set begin_x $next_x
                    set begin_y $next_y
                    set has_begin 1
                }
                set op [$decoder next]
                if {$op == $odb::dbWireDecoder_POINT && $has_end} {
                    set x [lindex [$decoder getPoint] 0]
                    set turn [expr {($begin_x == $end_x) != ($end_x == $x)}]
                }
                if {$op <= 3 || $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA
                        || $op == $odb::dbWireDecoder_END_DECODE || $turn} {
                    set next_x [expr {$has_end ? $end_x : $begin_x}]
                    set next_y [expr {$has_end ? $end_y : $begin_y}]
                    break
                }
            }
            if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    return [regexp -all -line {^\s*violation type:} [read [open $report]]]
}

# An untouched net whose pin lies next to a changed cell can stop the router
# with DRT-1231 (a pin without access point). Those nets lose their wires too
# and the route runs again.
proc route {args} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins] || $attempt > 3} {
            error $message
        }
        set nets {}
        foreach {line pin} $pins {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        puts "eco: DRT-1231 on [llength $nets] nets, their wires destroyed, routing again"
        destroy_wires [lsort -unique $nets]
    }
}

# Every register on an SRAM data or control pin's net, and at a level that
# asks for all of them every buffer, hold delay cell and diode too, moves next
# to the pin when it lies farther than the limit. The placer left a
# page-buffer read register 287 um from its A_DOUT pin, and its wire then
# loaded the pin with 80 fF against 64; at the top, repair buffers and diodes
# 250 to 300 um away did the same to 16 outputs of both SRAMs, and hold delay
# cells 400 um away drove two u_desc_ram inputs at 0.65 and 0.62 ns of slew
# against 0.60 (nfc-strip-banks).
proc sram_registers_to_pins {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
    set every [expr {[info exists ::env(ECO_SRAM_NET_CELLS)] && $::env(ECO_SRAM_NET_CELLS) eq "all"}]
    set moved 0
    foreach sram [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
            continue
        }
        set outline [$sram getBBox]
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                set term [[$other getMTerm] getName]
                set register [expr {[$cell findITerm CLK] ne "NULL" && $term in {D Q}}]
                set buffer [expr {$every && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]] && $term in {A X}}]
                set diode [expr {$every && [string match sg13g2_antenna* [[$cell getMaster] getName]]}]
                if {$cell eq $sram || !($register || $buffer || $diode)} {
                    continue
                }
                lassign [$cell getLocation] x y
                if {hypot($x - $pin_x, $y - $pin_y) <= $limit * $dbu} {
                    continue
                }
                set master [$cell getMaster]
                if {$pin_y - [$outline yMin] > [$outline yMax] - $pin_y} {
                    set y [expr {[$outline yMax] + $halo}]
                } else {
                    set y [expr {[$outline yMin] - $halo - [$master getHeight]}]
                }
                $cell setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
                $cell setPlacementStatus PLACED
                puts "eco: [$cell getName] moved next to [$sram getName]/[[$iterm getMTerm] getName]"
                incr moved
            }
        }
    }
    return $moved
}

# A buffer that drives more than the kit's fanout of 8 gets a twin on the
# same input, which takes the loads on one side of the load's median. The
# tree builder left roots of 16 on some gated clock nets, and the twin keeps
# their arrival.
proc split_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : 0}}] 0]
        if {[llength $loads] <= $limit || [llength [$net getBTerms]]} {
            continue
        }
        set keyed [lsort -integer -index 0 [lmap iterm $loads {
            list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
        set moved [lrange $keyed [expr {[llength $keyed] / 2}] end]
        set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
        set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
        $twin_net setSigType [$net getSigType]
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        set x 0
        set y 0
        foreach entry $moved {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $twin_net
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
        $twin setPlacementStatus PLACED
        puts "eco: [$inst getName] drove [llength $loads], [llength $moved] moved to its twin"
        incr split
    }
    global_connect
    return $split
}

# repair against the extracted wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
set cells_before [cell_places]
set pins_before [net_pins]
puts "eco: [sram_registers_to_pins 60] cells moved to their SRAM pins"
puts "eco: [split_fanout 8] buffers split for fanout"

# Slews are held to the libraries' limits only. New nets have no parasitics
# until the next extraction (EST-0027), so a tighter limit buffers hundreds
# of nets blind: on the top, 0.6 ns had repair_design change 452 nets, all
# of them routed again, and the two SRAM pins that it ran for still missed.
repair_design
if {[lsearch -glob $found setup_*] >= 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 200
}
if {[lsearch -glob $found hold_*] >= 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
}
if {[llength $spare_scan]} {
    puts "eco: [spare_scan_delays $spare_scan] delay cells in front of [llength $spare_scan] spare flops' SCE pins"
}

set locked [lock_cells $cells_before]
detailed_placement
unlock_cells $locked
check_placement

# new nets and nets whose pins changed or moved are routed again
set touched {}
dict for {name places} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
        lappend touched [$block findNet $name]
    }
}
puts "eco: [llength $touched] nets changed, [destroy_wires $touched] of them lose their wires, [minutes]"
set diagonal [diagonal_nets]
puts "eco: [destroy_wires $diagonal] nets that the router would read as diagonal lose their wires"
global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt]

# fill ahead of routing, which then routes around it
filler_placement $::env(FILL_CELLS)
check_placement
set route_args [list -output_drc [stage_report eco_route_drc.rpt] -verbose 1]
route {*}$route_args
puts "eco: routed, [drc_count [stage_report eco_route_drc.rpt]] violations, [minutes]"

# Diodes for what the new wires break. Every other cell is locked while they
# are placed, since a routed cell that moves leaves its wires behind.
set round 0
while {[check_antennas -report_file [stage_report eco_antennas_round$round.rpt]] && $round < 3} {
    remove_fillers
    set locked [lock_cells [cell_places]]
    repair_antennas $::env(ECO_DIODE) -iterations 1 -ratio_margin 20
    unlock_cells $locked
    filler_placement $::env(FILL_CELLS)
    check_placement
    route {*}$route_args
    incr round
    puts "eco: antenna round $round, [drc_count [stage_report eco_route_drc.rpt]] violations, [minutes]"
}
if {[check_antennas -report_file [stage_report eco_antennas.rpt]]} {
    error "antenna violations remain after $round rounds"
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}
set violations [drc_count [stage_report eco_route_drc.rpt]]
if {$violations} {
    error "$violations routing violations remain"
}

global_connect
save_stage

read_extracted $::env(STAGE_DIR)/$::env(STAGE_OUT) ${stem}_after
stage_summary eco_after {slow typ fast}
report_check_types -max_slew -max_capacitance -violators > [stage_report eco_after_electrical.rpt]
puts "eco: done, [minutes]"
