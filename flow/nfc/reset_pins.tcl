source $::env(NFC_ROOT)/flow/scripts/load.tcl

# the raw resets to the partitions' pins in one mode, at slow, with the
# routed parasitics, and scan controls as sign-off holds them
set mode $::env(REPORT_MODE)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(STAGE_DIR)/$::env(STAGE_IN)
read_spef -corner slow $::env(STAGE_DIR)/6_final_slow.spef
set ::clock_tree_built 1
read_constraints $mode 0
set_propagated_clock [all_clocks]

set pins [get_pins {u_chan*/rst_n u_chan*/ring_rst_n}]
set report [stage_report final_reset_pins_$mode.rpt]
report_checks -path_delay max -to $pins -group_path_count 8 -endpoint_path_count 1 -digits 3 > $report

# The top's share of the reset path is 2.0 ns from its ports to each pin
# (crossings.sdc). Each pin must end a path of that bound, so that the flow,
# the ECO stage and sign-off all hold the share, and the path must meet it.
set limit [expr {[info exists ::env(RESET_SHARE_NS)] ? $::env(RESET_SHARE_NS) : 2.0}]
set stream [open $report a]
puts $stream "\ntop's share to each partition reset pin, limit $limit ns"
set faults {}
set timed 0
foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count 8 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set kind [expr {[$path_end is_path_delay] ? "path delay" : "other"}]
    puts $stream [format "%-22s %-10s arrival %.3f ns  required %.3f ns  margin %+.3f ns" \
        $name $kind $arrival $required [expr {$limit - $arrival}]]
    incr timed
    if {$kind ne "path delay" || abs($required - $limit) > 0.0005} {
        lappend faults "$name is timed against $required ns, not the $limit ns share"
    } elseif {$arrival > $limit} {
        lappend faults "$name arrives at $arrival ns"
    }
}
close $stream
puts "reset pins in $mode: $timed of [llength $pins] timed, [llength $faults] faults"
if {$timed != [llength $pins] || [llength $faults]} {
    error "partition reset pins in $mode: $timed of [llength $pins] timed; [join $faults {; }]"
}
