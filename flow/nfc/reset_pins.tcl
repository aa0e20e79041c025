source $::env(NFC_ROOT)/flow/scripts/load.tcl

# the raw resets to the partitions' pins in one mode, at slow, with the
# routed parasitics; scan controls as sign-off holds them
set mode $::env(REPORT_MODE)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(STAGE_DIR)/6_final.odb
read_spef -corner slow $::env(STAGE_DIR)/6_final_slow.spef
set ::clock_tree_built 1
read_constraints $mode 0
set_propagated_clock [all_clocks]

set pins [get_pins {u_chan*/rst_n u_chan*/ring_rst_n}]
set report [stage_report final_reset_pins_$mode.rpt]
report_checks -path_delay max -to $pins -group_path_count 8 -endpoint_path_count 1 -digits 3 > $report
report_checks -path_delay max -to $pins -group_path_count 8 -endpoint_path_count 1 -format end -digits 3 >> $report

# every pin must end a path under the top's 2.0 ns share
set ends 0
foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count 8 -endpoint_path_count 1] {
    incr ends
}
puts "reset pins in $mode: $ends of [llength $pins] timed"
if {$ends != [llength $pins]} {
    error "only $ends of [llength $pins] partition reset pins end a timed path in $mode"
}
