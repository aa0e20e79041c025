# usage: sta -no_init -exit tests/budget_table/budget_table.tcl, from the project root,
# after tests/flat_sta/run.sh
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set flat [setting FLAT build/owncheck/flat_sta]
set out [setting OUT build/owncheck/budget_table]
set constraints [setting CONSTRAINTS constraints/nfc_channel]
set before_table [setting BEFORE ""]
set run_name [setting RUN ""]
set instances {u_chan0 u_chan1 u_chan2 u_chan3}
file mkdir $out

set failures 0
set passes 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc stop {message} {
    fail $message
    puts "$::passes passed, $::failures failed"
    exit 1
}

# the partition as the flat run read it
if {![file readable $flat/views.tcl]} {
    stop "no flat run in $flat"
}
source $flat/views.tcl
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
if {[catch {read_verilog $channel_netlist; link_design nfc_channel} message]} {
    stop "cannot read the partition netlist $channel_netlist: $message"
}

# port delays and uncertainties as the partition's constraints state them,
# recorded on their way to the timer
set budget [dict create]
set uncertainty [dict create]
foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
    rename ::$command ::timer_$command
}
proc record_delay {kind arguments} {
    set sides {max min}
    set clock ""
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -max { set sides max }
            -min { set sides min }
            -clock { set clock [lindex $arguments [incr index]] }
            -reference_pin { incr index }
            default {
                if {![string match -* $word] || [string is double -strict $word]} {
                    lappend positional $word
                }
            }
        }
    }
    lassign $positional delay objects
    foreach port [get_ports $objects] {
        foreach side $sides {
            dict set ::budget $::reading [get_full_name $port] $side $delay
            dict set ::budget $::reading [get_full_name $port] clock [get_name [get_clocks $clock]]
            dict set ::budget $::reading [get_full_name $port] direction $kind
        }
    }
}
proc set_input_delay {args} {
    record_delay input $args
    uplevel 1 ::timer_set_input_delay $args
}
proc set_output_delay {args} {
    record_delay output $args
    uplevel 1 ::timer_set_output_delay $args
}
proc set_clock_uncertainty {args} {
    set side [expr {"-hold" in $args ? "hold" : "setup"}]
    dict set ::uncertainty $::reading $side [lindex [lsearch -all -inline -not -glob $args -*] 0]
    uplevel 1 ::timer_set_clock_uncertainty $args
}

set period [dict create]
foreach mode {func shift} {
    set ::reading $mode
    if {[catch {read_sdc $constraints/$mode.sdc} message]} {
        stop "cannot read $constraints/$mode.sdc: $message"
    }
    foreach clock [all_clocks] {
        dict set period $mode [get_name $clock] [get_property $clock period]
    }
}

# the flat run's times at each port bit
set flat_times [dict create]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set file $flat/boundary_${mode}_$corner.tsv
        if {![file readable $file]} {
            stop "no boundary times of $mode at $corner in $flat"
        }
        set stream [open $file]
        gets $stream header
        set columns [split $header \t]
        while {[gets $stream line] >= 0} {
            set row [dict create]
            foreach column $columns value [split $line \t] {
                dict set row $column $value
            }
            dict set flat_times $mode [dict get $row instance] [dict get $row port] $corner $row
        }
        close $stream
    }
    foreach instance $instances {
        if {![dict exists $flat_times $mode $instance]} {
            fail "the flat run of $mode has no times for $instance"
        }
    }
}

# a port bit's flat delay outside the partition, in the terms of its input or
# output delay, at one corner, or empty where no path was timed
proc outside_delay {row direction side mode clock} {
    set latency [dict get $row latency_ns]
    set arrival [dict get $row arrival_${side}_ns]
    set required [dict get $row required_${side}_ns]
    if {$direction eq "input"} {
        return [expr {$arrival eq "" ? "" : $arrival - $latency}]
    }
    if {$required eq ""} {
        return ""
    }
    if {$side eq "max"} {
        set edge [dict get $::period $mode $clock]
        return [expr {$edge + $latency - [dict get $::uncertainty $mode setup] - $required}]
    }
    return [expr {$latency + [dict get $::uncertainty $mode hold] - $required}]
}

# one row per port and instance, from the bit and corner with least margin,
# with scan ports timed in shift and every other port in func
set rows {}
set ports [lsort -unique [lmap name [dict keys [dict get $budget func]] {regsub {\[\d+\]$} $name {}}]]
foreach base $ports {
    set mode [expr {[string match scan_* $base] ? "shift" : "func"}]
    set bits {}
    foreach name [dict keys [dict get $budget $mode]] {
        if {[regsub {\[\d+\]$} $name {}] eq $base} {
            lappend bits $name
        }
    }
    set direction [dict get $budget $mode [lindex $bits 0] direction]
    set clocks [lsort -unique [lmap bit $bits {dict get $budget $mode $bit clock}]]
    foreach instance $instances {
        set worst [dict create max {} min {}]
        foreach bit $bits {
            if {![dict exists $flat_times $mode $instance $bit]} {
                continue
            }
            dict for {corner row} [dict get $flat_times $mode $instance $bit] {
                foreach side {max min} {
                    set outside [outside_delay $row $direction $side $mode [dict get $budget $mode $bit clock]]
                    if {$outside eq ""} {
                        continue
                    }
                    if {![dict exists $budget $mode $bit $side]} {
                        continue
                    }
                    set allowed [dict get $budget $mode $bit $side]
                    set margin [expr {$side eq "max" ? $allowed - $outside : $outside - $allowed}]
                    set old [dict get $worst $side]
                    if {$old eq "" || $margin < [lindex $old 0]} {
                        dict set worst $side [list $margin $outside $allowed $bit $corner]
                    }
                }
            }
        }
        set row [list $base $direction [join $clocks " "] $mode $instance]
        foreach side {max min} {
            if {[dict get $worst $side] eq ""} {
                set spec [dict get $budget $mode [lindex $bits 0]]
                lappend row [expr {[dict exists $spec $side] ? [format %.2f [dict get $spec $side]] : ""}] "" "" "" ""
                continue
            }
            lassign [dict get $worst $side] margin outside allowed bit corner
            lappend row [format %.2f $allowed] [format %.3f $outside] [format %.3f $margin] $bit $corner
        }
        lappend rows $row
        set timed [expr {[lindex $row 6] ne "" || [lindex $row 11] ne ""}]
        set short [lsearch -all -inline -regexp [list [lindex $row 7] [lindex $row 12]] {^-}]
        if {!$timed} {
            puts "note $base on $instance has no timed path in $mode"
        } elseif {[llength $short]} {
            fail "$base on $instance: flat delay outside exceeds its budget by [string trimleft [lindex $short 0] -] ns"
        } else {
            incr passes
        }
    }
}
if {![llength $rows]} {
    stop "the partition's constraints give no port budget"
}

# the flat delays of an earlier run beside this one's, matched by port, mode
# and instance, and the run that each row comes from
set before [dict create]
if {$before_table ne ""} {
    if {![file readable $before_table]} {
        stop "no earlier table $before_table"
    }
    set stream [open $before_table]
    set columns [split [gets $stream] ,]
    set port_at [lsearch $columns port]
    set mode_at [lsearch $columns mode]
    set instance_at [lsearch $columns instance]
    set max_at [lsearch $columns flat_max_ns]
    set min_at [lsearch $columns flat_min_ns]
    if {-1 in [list $port_at $mode_at $instance_at $max_at $min_at]} {
        stop "earlier table $before_table lacks a column"
    }
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        dict set before "[lindex $fields $port_at] [lindex $fields $mode_at] [lindex $fields $instance_at]" \
            [list [lindex $fields $max_at] [lindex $fields $min_at]]
    }
    close $stream
}
set rows [lmap row $rows {
    lassign $row base direction clock mode instance
    set earlier [expr {[dict exists $before "$base $mode $instance"] ? [dict get $before "$base $mode $instance"] : {{} {}}}]
    concat $row $earlier [list $run_name]
}]

# the table as CSV and as reStructuredText
set header {port direction clock mode instance budget_max_ns flat_max_ns setup_margin_ns setup_bit setup_corner
            budget_min_ns flat_min_ns hold_margin_ns hold_bit hold_corner before_max_ns before_min_ns run}
set stream [open $out/budget_table.csv w]
puts $stream [join $header ,]
foreach row $rows {
    puts $stream [join $row ,]
}
close $stream

set stream [open $out/budget_table.rst w]
puts $stream "Budget against flat path delay"
puts $stream "=============================="
puts $stream ""
puts $stream "Flat run on [file tail $channel_netlist] and [file tail $top_netlist][expr {$propagated ? {} : {, ideal clocks}}]."
puts $stream "Each row gives the bit and corner with the least margin. A flat delay is the"
puts $stream "arrival at the pin for an input, and the time that the path from the pin to"
puts $stream "the capturing register leaves of the period for an output, both counted from"
puts $stream "the mean clock arrival of the instance's registers."
puts $stream ""
puts $stream ".. list-table::"
puts $stream "   :header-rows: 1"
puts $stream ""
set titles {port dir clock instance "budget max" "before max" "flat max" "setup margin" "budget min" "before min"
            "flat min" "hold margin" "worst bits"}
puts $stream "   * - [lindex $titles 0]"
foreach title [lrange $titles 1 end] {
    puts $stream "     - $title"
}
foreach row $rows {
    lassign $row base direction clock mode instance budget_max flat_max setup_margin setup_bit setup_corner \
        budget_min flat_min hold_margin hold_bit hold_corner before_max before_min
    set worst [lsort -unique [lsearch -all -inline -not [list $setup_bit $hold_bit] {}]]
    set cells [list "``$base``" $direction [join [lmap name $clock {string cat ``$name``}] {, }] "``$instance``" \
                   $budget_max $before_max $flat_max $setup_margin $budget_min $before_min $flat_min $hold_margin \
                   [join [lmap bit $worst {string cat ``$bit``}] {, }]]
    puts $stream "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
        puts $stream [string trimright "     - $cell"]
    }
}
close $stream

puts "table of [llength $rows] rows in $out/budget_table.csv and $out/budget_table.rst"
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
