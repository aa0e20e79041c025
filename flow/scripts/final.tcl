set ::clock_tree_built 1
source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage 0 {slow typ fast}
set_propagated_clock [all_clocks]
source $::env(NFC_ROOT)/flow/scripts/keepout.tcl
margin_keepout remove

# supplies of every cell that repair and fill added
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [stage_report final_$net.rpt]
}

# database, DEF and netlist ahead of extraction, which drops the router's
# patches from the database
save_stage
set stem [file rootname $::env(STAGE_DIR)/$::env(STAGE_OUT)]
write_def $stem.def
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v

# sign-off extracts with the same rules and scales the capacitance 12% up at
# the slow corner and 12% down at the fast one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
set nominal [read [open $stem.spef]]
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set spef [open ${stem}_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner ${stem}_$corner.spef
}

# timing at each corner with extracted wires
stage_summary final {slow typ fast}
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [stage_report final_setup_slow.rpt]
foreach corner {slow typ fast} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 3 > [stage_report final_hold_$corner.rpt]
}
utl::redirectFileBegin [stage_report final_checks.rpt]
report_clock_skew
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_design_area
report_cell_usage
utl::redirectFileEnd

# routing, and the cells alone, fill left out
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} -display_option {{Misc/Instances/Names} false} \
    [stage_report routing.png]
save_image -width 2400 -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Instances/Physical/*} false} -display_option {{Misc/Instances/Names} false} \
    [stage_report final_placement.png]
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} -display_option {{Misc/Instances/Names} false} \
    [stage_report layout_small.png]
