# usage: MODE=func CORNER=slow sta -no_init -exit tests/flat_sta/flat_sta.tcl, from the project root
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# views, with CORNER in a SPEF's name for slow or fast, and "none" for a level
# read without parasitics
set channel_netlist [setting CHANNEL_NETLIST build/nfc_channel/6_final.v]
set top_netlist [setting TOP_NETLIST build/nfc/6_final.v]
set channel_spef [setting CHANNEL_SPEF build/nfc_channel/6_final_CORNER.spef]
set top_spef [setting TOP_SPEF build/nfc/6_final_CORNER.spef]
set propagated [setting PROPAGATED 1]
set mode [setting MODE func]
set corner [setting CORNER slow]
set out [setting OUT build/owncheck/flat_sta]

set instances {u_chan0 u_chan1 u_chan2 u_chan3}
file mkdir $out

# the views as read, for the budget table
set stream [open $out/views.tcl w]
puts $stream [list set channel_netlist $channel_netlist]
puts $stream [list set top_netlist $top_netlist]
puts $stream [list set propagated $propagated]
close $stream

set passes 0
set failures 0
proc pass {message} {
    incr ::passes
    puts "ok   $message"
}
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc stop {message} {
    fail $message
    puts "$::passes passed, $::failures failed"
    exit 1
}
proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# one corner a session, because read_spef -corner keeps only the last file
# that it reads for a corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $libraries $corner]} {
    stop "no corner $corner"
}
lassign [dict get $libraries $corner] stdcell sram_corner
define_corners $corner
read_liberty $platform/sg13g2_stdcell_$stdcell.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_$sram_corner.lib
}

# both levels' netlists, linked flat at the top
foreach netlist [list $channel_netlist $top_netlist] {
    if {![file readable $netlist] || [catch {read_verilog $netlist} message]} {
        stop "cannot read netlist $netlist"
    }
    pass "netlist $netlist"
}
if {[catch {link_design nfc} message] || ![sta::network_is_linked]} {
    stop "cannot link nfc from the two netlists: $message"
}

# parasitics, each partition's own on every instance
foreach {level spef paths} [list nfc_channel $channel_spef $instances nfc $top_spef {{}}] {
    if {$spef eq "none"} {
        puts "note $level read without parasitics"
        continue
    }
    set file [string map [list CORNER $corner] $spef]
    foreach path $paths {
        set where [expr {$path eq "" ? {} : [list -path $path]}]
        if {![file readable $file] || [catch {read_spef {*}$where $file} message]} {
            stop "cannot read SPEF $file[expr {$path eq {} ? {} : " for $path"}]"
        }
    }
    pass "SPEF $file[expr {$level eq {nfc} ? {} : ", on [llength $paths] instances"}]"
}

# once both levels have parasitics, every driver with a load must have them
# too, except that nets across a partition's pin are only partly annotated,
# because each level's SPEF ends at the pin, and that a tie cell's net is left
# out, because its value never changes
if {$channel_spef ne "none" && $top_spef ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    set listing 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set listing 1
            continue
        }
        if {[regexp {^Found} $line]} {
            set listing 0
        }
        set name [string trim $line]
        if {!$listing || $name eq ""} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq "" && [get_ports -quiet $name] eq ""} {
            lappend missing $name
            continue
        }
        if {$driver eq ""} {
            set driver [sta::get_port_pin [get_ports $name]]
        } elseif {[string match *tie* [get_property [$driver instance] ref_name]]} {
            continue
        }
        set connected [$driver connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} {
                lappend missing $name
                break
            }
        }
        $connected finish
    }
    if {[llength $missing]} {
        fail "[llength $missing] loaded nets without parasitics, first driven by [lindex $missing 0]"
    } else {
        pass "parasitics on every loaded net"
    }
}

# the top's constraints of the mode hold for the whole flat design
if {$propagated} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc constraints/nfc/$mode.sdc} message]} {
    stop "cannot read constraints/nfc/$mode.sdc: $message"
}
if {$propagated} {
    set_propagated_clock [all_clocks]
} else {
    puts "note clocks ideal, latencies taken as zero"
}

# the level that holds a pin or an instance
proc owner {name} {
    foreach instance $::instances {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return top
}

# worst slack and failing endpoints of each instance and of the top
puts "\nworst slack, $mode mode, $corner corner (ns, failing endpoints in parentheses)"
puts [format "%-6s %-6s %16s %16s %16s %16s %16s" corner check top {*}$instances]
set slack_rows 0
foreach {check side} {setup max hold min} {
    set worst [dict create]
    set failing [dict create]
    foreach level [concat top $instances] {
        dict set failing $level 0
    }
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
        set level [owner [get_full_name [$path_end pin]]]
        set slack [$path_end slack]
        if {![dict exists $worst $level] || $slack < [dict get $worst $level]} {
            dict set worst $level $slack
        }
        if {$slack < 0} {
            dict incr failing $level
        }
    }
    set cells {}
    foreach level [concat top $instances] {
        if {[dict exists $worst $level]} {
            lappend cells "[ns [dict get $worst $level]] ([dict get $failing $level])"
        } else {
            lappend cells "no path"
        }
    }
    puts [format "%-6s %-6s %16s %16s %16s %16s %16s" $corner $check {*}$cells]
    incr slack_rows
    foreach level $instances {
        if {![dict exists $worst $level]} {
            fail "no $check path of $mode ends in $level at $corner"
        }
    }
    dict for {level slack} $worst {
        if {$slack < 0 && $propagated} {
            fail "$check slack of $level at $corner in $mode is [ns $slack] ns"
        }
    }
}

# the partitions' port pins as the flat netlist sees them: the load of each
# input and the driver of each output inside the instance
set boundary [dict create]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        if {$port in {clk ring_clk}} {
            continue
        }
        set direction [get_property $pin direction]
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {[$leaf is_hierarchical] || [owner [get_full_name $leaf]] ne $instance} {
                continue
            }
            if {($direction eq "input" && [$leaf is_load]) || ($direction eq "output" && [$leaf is_driver])} {
                dict lappend boundary [list $instance $port $direction] $leaf
            }
        }
        $connected finish
    }
}

# arrival and required time at a pin, from the paths of one corner
sta::find_requireds
proc pin_times {pin corner} {
    set times [dict create arrival_max {} required_max {} arrival_min {} required_min {} clock {}]
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    if {[lindex $tag 1] ne $corner} {
                        continue
                    }
                    dict set times clock [lindex $tag 3]
                    set arrival [$path arrival]
                    set required [$path required]
                    set pick [expr {$side eq "max" ? "max" : "min"}]
                    set least [expr {$side eq "max" ? "min" : "max"}]
                    set old [dict get $times arrival_$side]
                    dict set times arrival_$side [expr {$old eq "" ? $arrival : [tcl::mathfunc::$pick $old $arrival]}]
                    if {abs($required) < 1e-3} {
                        set old [dict get $times required_$side]
                        dict set times required_$side [expr {$old eq "" ? $required : [tcl::mathfunc::$least $old $required]}]
                    }
                }
                $paths finish
            }
        }
    }
    return $times
}

# mean clock latency of each level's registers, none for an ideal clock
set latency [dict create]
if {$propagated} {
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin by_corner} $pins {
            set level [owner [get_full_name $pin]]
            dict for {corner seconds} $by_corner {
                dict lappend latency [list $level $clock $corner] $seconds
            }
        }
    }
    dict for {key values} $latency {
        dict set latency $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}
proc mean_latency {level clock corner} {
    set key [list $level $clock $corner]
    return [expr {[dict exists $::latency $key] ? [dict get $::latency $key] : 0.0}]
}

# the boundary's times, one row per port bit and instance
set stream [open $out/boundary_${mode}_$corner.tsv w]
puts $stream [join {mode corner instance port direction clock latency_ns arrival_max_ns required_max_ns arrival_min_ns required_min_ns} \t]
set boundary_rows 0
dict for {key leaves} $boundary {
    lassign $key instance port direction
    set merged [dict create arrival_max {} required_max {} arrival_min {} required_min {}]
    set clock none
    foreach leaf $leaves {
        dict for {name value} [pin_times $leaf $corner] {
            if {$value eq ""} {
                continue
            }
            if {$name eq "clock"} {
                set clock $value
                continue
            }
            set old [dict get $merged $name]
            set pick [expr {$name in {arrival_max required_min} ? "max" : "min"}]
            dict set merged $name [expr {$old eq "" ? $value : [tcl::mathfunc::$pick $old $value]}]
        }
    }
    set row [list $mode $corner $instance $port $direction $clock [ns [mean_latency $instance $clock $corner]]]
    foreach name {arrival_max required_max arrival_min required_min} {
        set value [dict get $merged $name]
        lappend row [expr {$value eq "" ? "" : [ns $value]}]
    }
    puts $stream [join $row \t]
    incr boundary_rows
}
close $stream
puts "\nboundary times of [dict size $boundary] port bits on [llength $instances] instances in $out/boundary_${mode}_$corner.tsv"

# skew between the top's register and the partition's register on each
# boundary path, as the top's clock latency minus the partition's
set leaf_owner [dict create]
dict for {key leaves} $boundary {
    foreach leaf $leaves {
        dict set leaf_owner [get_full_name $leaf] [lindex $key 0]
    }
}
proc clock_pin_latency {instance corner} {
    if {!$::propagated} {
        return [list "" 0.0]
    }
    set pin [get_pins -quiet [get_full_name $instance]/CLK]
    if {$pin eq ""} {
        return {}
    }
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $by_corner $corner]} {
            return [list $clock [dict get $by_corner $corner]]
        }
    }
    return {}
}

puts "\nboundary skew, $mode mode, $corner corner: top register latency minus partition register latency (ns)"
puts [format "%-6s %-8s %-9s %6s %8s %8s %14s %14s" corner instance clock paths min max "top latency" "part latency"]
set skew_rows 0
set through [get_pins -quiet [dict keys $leaf_owner]]
set skews [dict create]
set path_ends {}
if {[llength $through]} {
    set path_ends [find_timing_paths -path_delay max -scenes $corner -through $through \
                       -group_path_count 1000000 -endpoint_path_count 1]
}
foreach path_end $path_ends {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path_end pin]
    set instance ""
    foreach pin [$path pins] {
        set name [get_full_name $pin]
        if {[dict exists $leaf_owner $name]} {
            set instance [dict get $leaf_owner $name]
        }
    }
    if {$instance eq "" || [sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} {
        continue
    }
    set start_level [owner [get_full_name $start]]
    set end_level [owner [get_full_name $end]]
    if {"top" ni [list $start_level $end_level]} {
        continue
    }
    set top_register [expr {$start_level eq "top" ? [$start instance] : [$end instance]}]
    set part_register [expr {$start_level eq "top" ? [$end instance] : [$start instance]}]
    set top_clock [clock_pin_latency $top_register $corner]
    set part_clock [clock_pin_latency $part_register $corner]
    if {![llength $top_clock] || ![llength $part_clock]} {
        continue
    }
    lassign $top_clock clock top_latency
    set part_latency [lindex $part_clock 1]
    if {$clock eq ""} {
        set clock [get_name [$path_end target_clk]]
    }
    dict lappend skews [list $instance $clock] [expr {$top_latency - $part_latency}]
}
foreach instance $instances {
    foreach clock {clk ring_clk} {
        if {![dict exists $skews [list $instance $clock]]} {
            continue
        }
        set values [dict get $skews [list $instance $clock]]
        puts [format "%-6s %-8s %-9s %6d %8s %8s %14s %14s" $corner $instance $clock [llength $values] \
                  [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]] \
                  [ns [mean_latency top $clock $corner]] [ns [mean_latency $instance $clock $corner]]]
        incr skew_rows
    }
}

# every section must have its rows
foreach {section rows expected} [list "worst slack" $slack_rows 2 "boundary times" $boundary_rows 1 "boundary skew" $skew_rows 1] {
    if {$rows < $expected} {
        fail "section $section is missing in $mode at $corner"
    } else {
        pass "section $section, $rows rows"
    }
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
