source $::env(NFC_ROOT)/flow/nfc/load.tcl
set ::clock_tree_built 1
load_corners

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]

# The partition's abstract gives the gate and diffusion areas behind its pins
# but not the wires inside it, which add to the top's. A diode goes beside
# every partition input and beside every gate that a partition output drives.
proc place_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}

set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] : [$box yMin] - [$diode_master getHeight]}]
            place_diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]} {
                lassign [$load_inst getLocation] x y
                place_diode $net $x $y
            }
        }
    }
}
puts "route: $diodes diodes at partition pins"
global_connect
detailed_placement

# routing resources, with Metal2 and Metal3 kept freer for pin access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file [stage_report congestion.rpt] -verbose

# Repair against the routes' parasitics, with slews held to 0.6 ns and a
# setup margin, because the extraction after routing found about 1.4 times
# the wire capacitance of this estimate over the long nets of the strip, and
# twice as much on a tenth of them.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20

# Hold repair drives some SRAM inputs from delay cells, whose output is
# slow on a long wire: hold7799 (sg13g2_dlygate4sd3_1) drove u_cpl_ram
# A_DIN[10] and a scan input 90 um beyond it, and the pin saw 0.606 ns of
# slew at slow against its limit of 0.595 (first top run of nfc-release).
# Each SRAM input that a delay cell drives gets a buffer of its own next to
# the pin, outside the macro's halo; the delay cell keeps its other loads.
proc buffer_sram_inputs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
    set height [[[ord::get_db] findMaster sg13g2_buf_2] getHeight]
    set added 0
    foreach sram [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
            continue
        }
        set outline [$sram getBBox]
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
                continue
            }
            set delay_cell 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_dlygate* [[[$other getInst] getMaster] getName]]} {
                    set delay_cell 1
                }
            }
            if {!$delay_cell} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y - [$outline yMin] > [$outline yMax] - $y} {
                set y [expr {[$outline yMax] + $halo}]
            } else {
                set y [expr {[$outline yMin] - $halo - $height}]
            }
            # an SRAM's instance name holds no bracket, and its bus pin is
            # found by its plain name
            set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name sram_input_$added -net_name sram_input_$added
            incr added
        }
    }
    return $added
}
puts "route: [buffer_sram_inputs] SRAM inputs driven by delay cells get a buffer of their own"

# a diode beside every SRAM input pin, after the last repair that can split
# a pin's net
source $::env(NFC_ROOT)/flow/scripts/sram_diodes.tcl
global_route -start_incremental
place_sram_input_diodes $::env(DIODE_CELL) sram_diode
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repaired.rpt]

repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 40
check_placement -verbose

# fill before detailed routing, which then routes around it
filler_placement $::env(FILL_CELLS)
check_placement

save_stage
