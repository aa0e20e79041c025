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

# each input port's budgets, recorded on their way to the timer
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
    if {$clock ne ""} {
        foreach port [get_ports $objects] {
            dict set ::budgets [get_full_name $port] clock [get_name [get_clocks $clock]]
            foreach side $sides {
                dict set ::budgets [get_full_name $port] $side $delay
            }
        }
    }
    uplevel 1 ::view_set_input_delay $args
}
# and the clock uncertainty, which the top's set gives alike
set uncertainty [dict create setup 0.0 hold 0.0]
rename ::set_clock_uncertainty ::view_set_clock_uncertainty
proc set_clock_uncertainty {args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach side {setup hold} {
        if {"-$side" in $args || !("-setup" in $args || "-hold" in $args)} {
            dict set ::uncertainty $side $value
        }
    }
    uplevel 1 ::view_set_clock_uncertainty $args
}
read_constraints func
rename ::set_input_delay ""
rename ::view_set_input_delay ::set_input_delay
rename ::set_clock_uncertainty ""
rename ::view_set_clock_uncertainty ::set_clock_uncertainty
set_propagated_clock [all_clocks]

set folder $::env(STAGE_DIR)/views
file mkdir $folder
write_timing_model -library_name $::env(LEVEL)_$corner $folder/$::env(LEVEL)_$corner.lib

# The top's flow repairs against the view's checks, which hold only the
# partition's registers. A port's budgets count from the mean clock arrival
# of those registers, and can ask more. The flow's copy of the view
# (views/budget) raises each input's hold and setup checks to its minimum
# and maximum budgets, less the clock uncertainty that the top's timing adds
# and the budgets don't count, so that the top's slack at the pin is the
# budget's margin; hold repair inserts no delay that would break the maximum. Scan ports keep their setup checks:
# their maximum budgets are those of shift mode at the shift period, which
# the flow does not time, while their minimum budgets are the same in both
# modes. Sign-off and the hand-off take the view as written.
# Only the partition has a parent whose flow reads its views.
if {$::env(LEVEL) eq "nfc_channel"} {
    set stream [open $folder/budget_$corner.tsv w]
    puts $stream "port\tclock\tclock_pin\tperiod_ns\tbudget_min_ns\tbudget_max_ns\tmean_latency_ns\tsetup_uncertainty_ns\thold_uncertainty_ns"
    foreach port [lsort [dict keys $budgets]] {
        set budget [dict get $budgets $port]
        set clock [get_clocks [dict get $budget clock]]
        set source [lindex [get_property $clock sources] 0]
        if {$source eq ""} {
            continue
        }
        set row [list $port [get_name $clock] [get_full_name $source] [get_property $clock period]]
        foreach side {min max} {
            set raise [expr {[dict exists $budget $side] && !($side eq "max" && [string match scan_* $port])}]
            lappend row [expr {$raise ? [dict get $budget $side] : ""}]
        }
        lappend row [mean_clock_arrival [get_name $clock]] [dict get $uncertainty setup] [dict get $uncertainty hold]
        puts $stream [join $row \t]
    }
    close $stream
    file mkdir $folder/budget
    exec python3 $::env(NFC_ROOT)/flow/scripts/budget_liberty.py $folder/$::env(LEVEL)_$corner.lib \
        $folder/budget_$corner.tsv $folder/budget/$::env(LEVEL)_$corner.lib >@ stdout 2>@ stderr
}

# pins, supply pins and obstructions of the routed block, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$::env(LEVEL).lef
    set lef $folder/$::env(LEVEL).lef
    source $::env(NFC_ROOT)/flow/scripts/lef_antenna.tcl
}
