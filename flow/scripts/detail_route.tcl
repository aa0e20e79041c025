set ::clock_tree_built 1
source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage 1 {slow typ fast}
set_propagated_clock [all_clocks]

# fill before routing, plain fill cells only, since decap cells break M1.b
proc fill_rows {} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}
fill_rows

# signals on Metal1 to Metal5 only, Metal1 for pin access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc [stage_report route_drc.rpt] -verbose 1]
detailed_route {*}$route_args

# every round of antenna repair reroutes, so it takes the fill out and back
set round 0
while {[check_antennas -report_file [stage_report antennas_round$round.rpt]] && $round < 3} {
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 20
    fill_rows
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file [stage_report antennas.rpt]

if {![design_is_routed]} {
    error "unrouted nets remain"
}
save_stage
