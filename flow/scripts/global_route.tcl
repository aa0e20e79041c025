set ::clock_tree_built 1
source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage 1 {slow typ fast}
set_propagated_clock [all_clocks]
source $::env(NFC_ROOT)/flow/scripts/keepout.tcl
margin_keepout set

source $::env(NFC_ROOT)/flow/scripts/sram_diodes.tcl

# Metal2 crowds first and slows the detailed router most, so it keeps the
# largest reserve
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file [stage_report congestion.rpt] -verbose

# repair against the routed wires
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repair.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20

# a diode beside every SRAM input pin, after the last repair that can split
# a pin's net
global_route -start_incremental
place_sram_input_diodes $::env(ANTENNA_DIODE) sram_diode
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_timing.rpt]

# antennas by diodes, on the global routes
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file [stage_report antennas_global.rpt]

estimate_parasitics -global_routing
save_stage
stage_summary global_route {slow typ fast}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [stage_report global_route_setup_slow.rpt]

# congestion over the floorplan
save_image -width 2400 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/*} false} -display_option {{Misc/Instances/Names} false} \
    [stage_report congestion.png]
