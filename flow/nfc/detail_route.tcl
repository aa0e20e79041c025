source $::env(NFC_ROOT)/flow/nfc/load.tcl
set ::clock_tree_built 1
load_corners

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc [stage_report route_drc.rpt] -output_maze [stage_report maze.log] \
    -drc_report_iter_step 5 -verbose 1

check_antennas -report_file [stage_report antennas.rpt]
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage
