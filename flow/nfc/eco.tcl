source $::env(NFC_ROOT)/flow/nfc/load.tcl
set ::clock_tree_built 1
load_corners

# Timing repair on the routed database against its extracted parasitics. The
# global-route estimate read the strip's long nets lighter than extraction
# does (one 0.73 pF net was read as a fraction of that), so setup that met
# at global routing missed by up to 1.6 ns once the wires were extracted.
proc read_extracted {database stem} {
    exec env EXTRACT_DB=$database EXTRACT_STEM=$stem $::env(OPENROAD_EXE) -no_init -no_splash -exit \
        $::env(NFC_ROOT)/flow/nfc/extract.tcl >@ stdout 2>@ stderr
    set nominal [read [open $stem.spef]]
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        set spef [open ${stem}_$corner.spef w]
        puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# each signal net's pins with their places, to find the nets that the repair
# touched
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

set stem $::env(STAGE_DIR)/[file rootname $::env(STAGE_OUT)]
read_extracted $::env(STAGE_DIR)/$::env(STAGE_IN) ${stem}_before
stage_summary eco_before {slow typ fast}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set before [net_pins]
remove_fillers
global_route -start_incremental

set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement

# New and touched nets lose their wires and are routed again. So do the nets
# at the partitions' and the top's pins, because the router cannot read back
# the diagonal jogs of its own pin access there (DRT-1010).
set after [net_pins]
set touched 0
dict for {name places} $after {
    set net [[ord::get_db_block] findNet $name]
    set at_pin [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set at_pin 1
        }
    }
    if {!$at_pin && [dict exists $before $name] && [dict get $before $name] eq $places} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt]

# Diodes on the new global routes, ahead of detailed routing, because a
# second detailed route for 44 nets after the first did not end in 20
# minutes. Fill goes in after them.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 40
filler_placement $::env(FILL_CELLS)
check_placement

set route_args [list -output_drc [stage_report eco_route_drc.rpt] -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
    remove_fillers
    repair_antennas $::env(DIODE_CELL) -iterations 3
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    check_placement
    detailed_route {*}$route_args
}
check_antennas -report_file [stage_report eco_antennas.rpt]
if {![design_is_routed]} {
    error "nets are left unrouted"
}
global_connect
save_stage

read_extracted $::env(STAGE_DIR)/$::env(STAGE_OUT) ${stem}_after
stage_summary eco_after {slow typ fast}
