# usage: FOLDER=build/nfc_channel CORNER=slow FIGURES=FILE openroad -exit tests/eco_views/clock_latency.tcl
# with NFC_ROOT, LEVEL and the corner's *_LIB_FILES set as the flow sets them
source $::env(NFC_ROOT)/flow/scripts/load.tcl

set folder $::env(FOLDER)
set corner $::env(CORNER)
set macros {u_page0.u_macro u_page1.u_macro}

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

foreach file [list $folder/6_final.odb $folder/6_final_$corner.spef] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "missing or empty: $file"
    }
}

# one corner a session, as views.tcl writes the timing views
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[catch {read_liberty -corner $corner $library} message]} {
        stop "cannot read $library: $message"
    }
}
if {[catch {read_db $folder/6_final.odb} message]} {
    stop "cannot read $folder/6_final.odb: $message"
}
if {[catch {read_spef $folder/6_final_$corner.spef} message]} {
    stop "cannot read $folder/6_final_$corner.spef: $message"
}

# the functional constraints as views.tcl reads them
set ::clock_tree_built 1
set ::nfc_timing_view 1
if {[catch {read_constraints func} message]} {
    stop "constraints: $message"
}
set_propagated_clock [all_clocks]

# Dummy clock loads and unused inputs drive no load and have no parasitics,
# so only a driver with loads and no parasitics stops the session. Such a
# net would be timed as a bare pin load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare {}
set listing 0
foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set listing [expr {$partial eq ""}]
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[regexp {Found (\d+) partially unannotated} $report -> partial] && $partial > 0} {
    stop "$partial drivers are partly annotated by $folder/6_final_$corner.spef"
}
if {[llength $bare]} {
    stop "[llength $bare] drivers with loads have no parasitics in $folder/6_final_$corner.spef: [lrange $bare 0 4]"
}

# arrival of the rising edge at every register and macro clock pin
set stream [open $::env(FIGURES).part w]
foreach clock {clk ring_clk} {
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        set group [expr {$instance in $macros ? $instance : "registers"}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            stop "$clock does not reach [get_full_name $pin] at $corner"
        }
        dict lappend groups $group [list $early $late]
        puts $stream "sink $clock [get_full_name $pin] $early $late"
    }
    if {![dict exists $groups registers]} {
        stop "$clock reaches no register at $corner"
    }
    if {$clock eq "clk"} {
        foreach macro $macros {
            if {![dict exists $groups $macro]} {
                stop "clk does not reach $macro at $corner"
            }
        }
    }

    dict for {group arrivals} $groups {
        set early [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
        set late [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
        puts $stream "figure $clock $group count [llength $arrivals]"
        puts $stream "figure $clock $group min $early"
        puts $stream "figure $clock $group max $late"
        if {$group eq "registers"} {
            set middle [lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}}]
            puts $stream "figure $clock $group mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]"
        }
        puts [format "%-8s %-16s %5d sinks  min %.4f  max %.4f ns" $clock $group [llength $arrivals] $early $late]
    }
}
close $stream
file rename -force $::env(FIGURES).part $::env(FIGURES)
puts "figures of $corner in $::env(FIGURES)"
