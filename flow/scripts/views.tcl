source $::env(NFC_ROOT)/flow/scripts/load.tcl

# one corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(STAGE_DIR)/$::env(STAGE_IN)
set stem [file rootname $::env(STAGE_DIR)/$::env(STAGE_IN)]
read_spef ${stem}_$corner.spef

# scan controls free, so that the view also holds the shift paths, and no
# driving cell on any port, because write_timing_model counts it into every
# arc
set ::clock_tree_built 1
set ::nfc_timing_view 1

# each input port's minimum budget, recorded on its way to the timer
set budgets [dict create]
rename ::set_input_delay ::view_set_input_delay
proc set_input_delay {args} {
    set sides {max min}
    set clock ""
    set positional {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -max { set sides max }
            -min { set sides min }
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin { incr index }
            default {
                if {![string match -* $word] || [string is double -strict $word]} {
                    lappend positional $word
                }
            }
        }
    }
    lassign $positional delay objects
    if {"min" in $sides && $clock ne ""} {
        foreach port [get_ports $objects] {
            dict set ::budgets [get_full_name $port] [list [get_name [get_clocks $clock]] $delay]
        }
    }
    uplevel 1 ::view_set_input_delay $args
}
read_constraints func
rename ::set_input_delay ""
rename ::view_set_input_delay ::set_input_delay
set_propagated_clock [all_clocks]

set folder $::env(STAGE_DIR)/views
file mkdir $folder
write_timing_model -library_name $::env(LEVEL)_$corner $folder/$::env(LEVEL)_$corner.lib

# The top's flow repairs hold against the view's checks, which hold only the
# partition's registers. A port's minimum budget counts from the mean clock
# arrival of those registers, and can ask more. The flow's copy of the view
# (views/budget) raises each input's hold check to the budget, which the top
# then repairs to: the mean internal arrival of the port's clock plus its
# minimum budget. Sign-off and the hand-off take the view as written.
set stream [open $folder/budget_$corner.tsv w]
puts $stream "port\tclock\tclock_pin\tbudget_min_ns\tmean_latency_ns"
foreach port [lsort [dict keys $budgets]] {
    lassign [dict get $budgets $port] clock delay
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {$source eq ""} {
        continue
    }
    puts $stream [join [list $port $clock [get_full_name $source] $delay [mean_clock_arrival $clock]] \t]
}
close $stream
file mkdir $folder/budget
exec python3 $::env(NFC_ROOT)/flow/scripts/budget_liberty.py $folder/$::env(LEVEL)_$corner.lib \
    $folder/budget_$corner.tsv $folder/budget/$::env(LEVEL)_$corner.lib >@ stdout 2>@ stderr

# pins, supply pins and obstructions of the routed block, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$::env(LEVEL).lef
    set lef $folder/$::env(LEVEL).lef
    source $::env(NFC_ROOT)/flow/scripts/lef_antenna.tcl
}
