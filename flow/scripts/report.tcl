source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage 0
estimate_parasitics -placement

# setup at the slow corner, worst paths in full
set paths [stage_report timing_slow.rpt]
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -format end > [stage_report endpoints_slow.rpt]
report_checks -path_delay max -corner slow -from [get_cells -filter "ref_name =~ sg13g2_sdf*" *] \
    -path_group clk -group_path_count 40 -endpoint_path_count 1 -fields {fanout} -digits 3 > [stage_report timing_logic_slow.rpt]
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > [stage_report hold_fast.rpt]

set summary [open [stage_report summary.rpt] w]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
puts $summary [format "setup WNS slow   %.3f ns" $setup_slack]
puts $summary [format "setup TNS slow   %.3f ns" $setup_tns]
puts $summary [format "hold WNS fast    %.3f ns" $hold_slack]

# cells and utilization, macros counted in
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr kinds macro
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^sg13g2_s?df} $name]} {
        dict incr kinds flop
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
        dict incr kinds buffer
    } elseif {[regexp {^sg13g2_(tie|fill|decap)} $name]} {
        dict incr kinds tie
    } elseif {[regexp {gcp} $name]} {
        dict incr kinds clock_gate
    } else {
        dict incr kinds logic
    }
}
puts $summary [format "core area        %.0f um2" $core_area]
puts $summary [format "cell area        %.0f um2" $cell_area]
puts $summary [format "macro area       %.0f um2" $macro_area]
puts $summary [format "utilization      %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach kind {flop clock_gate logic buffer tie macro} {
    puts $summary [format "%-16s %d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
close $summary
puts [read [open [stage_report summary.rpt]]]
utl::redirectFileBegin [stage_report cells.rpt]
report_cell_usage
utl::redirectFileEnd

# pictures: the grid over the floorplan, and the cells alone
save_image -width 2400 [stage_report grid.png]
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Names} false} [stage_report placement.png]
