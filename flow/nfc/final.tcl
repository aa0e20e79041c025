source $::env(NFC_ROOT)/flow/nfc/load.tcl
set ::clock_tree_built 1
load_corners

save_stage
write_def $::env(STAGE_DIR)/6_final.def
write_verilog $::env(STAGE_DIR)/6_final.v

# parasitics from the routed wires, read for each corner on its own, since a
# single read leaves the fast corner's hold a few ps off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/6_final.spef
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}

# setup at slow, hold at every corner
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [stage_report final_setup_slow.rpt]
foreach corner {slow typ fast} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 3 \
        > [stage_report final_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report final_electrical.rpt]

# the tree, with the partitions' insertion delay from their views
utl::redirectFileBegin [stage_report final_clock.rpt]
foreach corner {slow typ fast} {
    report_clock_latency -scene $corner -include_internal_latency
}
utl::redirectFileEnd

set summary [open [stage_report final_summary.rpt] w]
puts $summary [format "setup WNS slow   %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $summary [format "setup TNS slow   %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
foreach corner {slow typ fast} {
    puts $summary [format "hold WNS %-7s %.3f ns" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $summary
puts [read [open [stage_report final_summary.rpt]]]

save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Names} false} [stage_report routed.png]
