source $::env(NFC_ROOT)/flow/nfc/load.tcl
source $::env(NFC_ROOT)/flow/nfc/regions.tcl
load_corners
puts "cts: [read_partition_antenna] antenna figures of the partition's pins"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAMs leave the tree builder, which would put them on one macro tree
# with the partitions and clock them well before the registers at their pins.
# They join the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm A_CLK]
        lappend srams $inst [[$clock_pin getNet] getName]
        $clock_pin disconnect
    }
}

# Synthesis leaves one tie cell for each constant, and the reset pins of the
# registers without a reset give the high one about 6,000 loads against the
# kit's fanout limit of 8. The loads and ports are taken in bands of 20 um
# from the south, eight at a time, and each eight gets a tie of its own at
# its centre.
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_pins $master] || [$inst isDoNotTouch]} {
        continue
    }
    set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
    if {$net eq "NULL"} {
        continue
    }

    # Synthesis names a tie's net after one of the ports that it drives. Once
    # that port has moved to another tie, the written netlist would drive the
    # port's name from both ties, so the net takes a name of its own.
    $net rename "constant_[$inst getName]"
    set keyed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend keyed [list $x $y $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
    }
    set keyed [lmap entry $keyed {
        set band [expr {int([lindex $entry 1] / (20 * $dbu))}]
        linsert $entry 0 $band [expr {$band % 2 ? -[lindex $entry 0] : [lindex $entry 0]}]
    }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    for {set first 0} {$first < [llength $keyed]} {incr first 8} {
        if {$first > 0} {
            incr ties
            set tie [odb::dbInst_create $block [$inst getMaster] tie_$ties]
            set tie_net [odb::dbNet_create $block constant_$ties]
            [$tie findITerm [dict get $tie_pins $master]] connect $tie_net
        } else {
            set tie $inst
            set tie_net $net
        }
        set group [lrange $keyed $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach entry $group {
            lassign $entry band along load_x load_y term
            if {$tie_net ne $net} {
                $term disconnect
                $term connect $tie_net
            }
            incr x $load_x
            incr y $load_y
        }
        $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $tie setPlacementStatus PLACED
    }
}
puts "cts: $ties tie cells added"
global_connect

# Repair after placement buffered some gated clock nets as data nets, with
# split and rebuffer cells that drove up to 32 clock pins each and that the
# tree builder then took for sinks. They are removed, so that each gate's
# tree reaches its registers. A clone buffer counts too: the tree builder
# skipped u_cpl_pipe0.stage[2].data_clk for one (CTS-0105), and its
# sg13g2_slgcp_1 then drove 11 pins, 5 registers among them at 617 ps of
# clock slew at typical (first top run of nfc-release).
set repair_buffers {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set pending [list [$gated getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set load_name [$load getName]
            if {[$iterm isInputSignal] && ([regexp {^(split|rebuffer)\d*$} $load_name]
                || ([regexp {^clone\d*$} $load_name] && [string match sg13g2_buf_* [[$load getMaster] getName]]))} {
                lappend repair_buffers [$load getName]
                lappend pending [[$load findITerm X] getNet]
            }
        }
    }
}
if {[llength $repair_buffers]} {
    remove_buffers {*}$repair_buffers
}
puts "cts: [llength $repair_buffers] repair buffers removed from gated clock nets"
estimate_parasitics -placement

# every clock gate at the centre of the bank that it clocks, so that the
# gate is the root of its bank's subtree
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    }
}
join_regions
detailed_placement

# Own trunks. Each clock port drives a buffer at its pin, a drop to the
# lane over the slices and an H along the strip to a tap over each
# partition's clock pin. A tap drives the partition pin and, through a
# buffer, the top's sinks of that quarter of the strip, whose tree the tree
# builder adds below that buffer.
set lane [[$block getCoreArea] yMin]
foreach region [$block getRegions] {
    if {[string match u_slice* [$region getName]]} {
        foreach box [$region getBoundaries] {
            set lane [expr {max($lane, [$box yMax])}]
        }
    }
}
set lane [expr {$lane + round($::env(REGION_CHANNEL) * $dbu / 2)}]
set spacing [expr {round($::env(CTS_TRUNK_SPACING) * $dbu)}]

proc trunk_buffer {cell name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $output
}

# buffers at most a spacing apart from one point to another, the last at
# the far end; returns the last buffer's output
proc trunk_run {net cell prefix from to spacing} {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
        set net [trunk_buffer $cell ${prefix}_$step $x $y $net]
    }
    return $net
}

proc clock_trunk {port pin cell lane spacing} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set taps {}
    foreach index {0 1 2 3} {
        set box [[[$block findInst u_chan$index] findITerm $pin] getBBox]
        lappend taps [expr {([$box xMin] + [$box xMax]) / 2}]
    }

    # the top's sinks by quarter, split halfway between the taps
    set quarters [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match u_chan* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set quarter 0
        foreach west [lrange $taps 0 end-1] east [lrange $taps 1 end] {
            if {$x >= ($west + $east) / 2} {
                incr quarter
            }
        }
        dict lappend quarters $quarter $iterm
    }

    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [expr {[[$block getCoreArea] yMax] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set net [trunk_buffer $cell ${port}_root $x $top $root]
    set net [trunk_run $net $cell ${port}_drop [list $x $top] [list $x $lane] $spacing]
    set result {}
    foreach side {west east} pair {{0 1} {2 3}} {
        lassign $pair first second
        set middle [expr {([lindex $taps $first] + [lindex $taps $second]) / 2}]
        set half [trunk_run $net $cell ${port}_$side [list $x $lane] [list $middle $lane] $spacing]
        foreach index $pair {
            set tap [trunk_run $half $cell ${port}_tap$index [list $middle $lane] [list [lindex $taps $index] $lane] $spacing]
            [[$block findInst u_chan$index] findITerm $pin] connect $tap
            if {[llength [dict get $quarters $index]]} {
                set quarter [trunk_buffer $cell ${port}_quarter$index [lindex $taps $index] $lane $tap]
                foreach iterm [dict get $quarters $index] {
                    $iterm connect $quarter
                }
                dict set result $index [$quarter getName]
            }
        }
    }
    return $result
}
set quarter_nets [dict create]
dict set quarter_nets clk [clock_trunk clk clk sg13g2_buf_16 $lane $spacing]
dict set quarter_nets ring_clk [clock_trunk ring_clk ring_clk sg13g2_buf_8 $lane $spacing]

# trees below the quarter buffers and every clock gate, with leaves of at
# most eight sinks for the kit's fanout limit
set tree_nets [concat [dict values [dict get $quarter_nets clk]] [dict values [dict get $quarter_nets ring_clk]]]
set quarter_count [llength $tree_nets]
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend tree_nets [[$gated getNet] getName]
    }
}
# the names go as one string, since a list would brace those with escapes
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets

proc timing_pin {iterm} {
    return [get_pins [string map {\\ "" \[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_slgcp* $master]}]
}

# The gated trees are too small for the tree builder's sink clustering, and
# their leaves took registers up to 1 mm apart (u_cmd_data_pipe3, whose
# stage spans two partitions), at 340 ps of clock slew at typical. Registers
# more than two cluster diameters from their leaf's buffer get a buffer at
# their centre, for up to eight within one diameter.
set diameter [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
set split_leaves 0
foreach root [lrange $tree_nets $quarter_count end] {
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^sg13g2_buf} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[is_register $load]} {
                lassign [$load getLocation] x y
                if {abs($x - $driver_x) + abs($y - $driver_y) > 2 * $diameter} {
                    lappend far [list $x $y $iterm]
                }
            }
        }
        set far [lsort -integer -index 0 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry x y iterm
                if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group] / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / $dbu}]
            set pins [lmap entry $group {timing_pin [lindex $entry 2]}]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location [list $x $y] -buffer_name clock_leaf_$split_leaves -net_name clock_leaf_$split_leaves
            incr split_leaves
        }
    }
}
puts "cts: $split_leaves buffers for registers far from their leaf"

# Each quarter's registers are delayed to the latency of the partition's
# port registers under it: the arrival at the partition's clock pin plus
# the mean of the shortest and longest clock paths in its slow view. The
# mean stood within 0.04 ns of the port registers' own latency in the first
# flat run.
proc view_latency {pin} {
    foreach lib $::env(SLOW_LIB_FILES) {
        if {[string match *nfc_channel_slow.lib $lib]} {
            set stream [open $lib]
            set text [read $stream]
            close $stream
            set start [string first "pin(\"$pin\")" $text]
            set end [string first "pin(" $text [expr {$start + 5}]]
            set body [string range $text $start $end]
            set delays {}
            foreach kind {min max} {
                if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $body -> delay]} {
                    error "no ${kind}_clock_tree_path on $pin in $lib"
                }
                lappend delays $delay
            }
            return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
        }
    }
    error "no slow view of nfc_channel"
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins of the registers below a buffer, through the tree's buffers
# and the clock gates, as timing pins
proc tree_sinks {net_name} {
    set block [ord::get_db_block]
    set sinks {}
    set nets [list [$block findNet $net_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend sinks [get_pins [string map {\\ "" \[ \\[ \] \\]} $name]]
            }
        }
    }
    return $sinks
}
proc sink_arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# the registers that set a quarter's delay: the slice's for clk, all of
# the quarter's for ring_clk
proc quarter_registers {port index} {
    set sinks [tree_sinks ${port}_quarter$index]
    set slice [lmap pin $sinks {
        if {![string match u_slice$index.* [get_full_name $pin]]} continue
        set pin
    }]
    return [expr {$port eq "clk" && [llength $slice] ? $slice : $sinks}]
}

# the quarter's delay, a delay cell or a buffer at a time, each the longest
# that the remaining difference takes, measured again after each
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.12}
set inserted 0
dict for {port quarters} $quarter_nets {
    set latency [view_latency $port]
    dict for {index quarter_net} $quarters {
        set quarter [$block findInst ${port}_quarter$index]
        set tap [[$quarter findITerm A] getNet]
        set sinks [quarter_registers $port $index]
        for {set round 0} {$round < 12} {incr round} {
            set target [expr {[get_property [get_pins u_chan$index/$port] arrival_max_rise] + $latency}]
            set difference [expr {$target - [mean [sink_arrivals $sinks]]}]
            set cell ""
            foreach {name delay} $delay_cells {
                if {$delay <= $difference - 0.02} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} {
                break
            }
            lassign [$quarter getLocation] x y
            insert_buffer -buffer_cell $cell -net [$tap getName] -load_pins [list [$quarter getName]/A] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${port}_delay${index}_$round -net_name ${port}_delay${index}_$round
            estimate_parasitics -placement
            set tap [[$quarter findITerm A] getNet]
            incr inserted
        }
    }
}
puts "cts: $inserted delay cells ahead of the quarters"

# Registers that get a buffer of their own are taken in groups of up to
# eight within one cluster diameter of the westernmost, each group on its
# buffer at its centre. One buffer for a whole leaf's registers stood at
# their mean, 280 um from one of them (u_slice2.top_cpl_valid, 229 ps of
# clock slew at typical in nfc-strip-banks).
proc location_clusters {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set diameter [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
    set left [lsort -integer -index 0 [lmap iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        list $x $y $iterm
    }]]
    set clusters {}
    while {[llength $left]} {
        lassign [lindex $left 0] seed_x seed_y
        set cluster {}
        set rest {}
        foreach entry $left {
            lassign $entry x y iterm
            if {[llength $cluster] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
                lappend cluster $iterm
            } else {
                lappend rest $entry
            }
        }
        lappend clusters $cluster
        set left $rest
    }
    return $clusters
}

# The tree builder takes each clock gate's clock pin for one more sink of
# the quarter's tree, so a gated bank sits a gate and its own tree later
# than the registers on the quarter's leaves. The quarter's mean follows the
# gated banks, which leaves the ungated registers up to 0.49 ns early
# (cmd_valid, wr_valid, rd_credit and cpl_credit into the partitions) and
# the banks themselves within -0.12 to +0.03 ns. Every gate's bank and every
# leaf's ungated registers are delayed towards the quarter's target, with
# delay cells ahead of the gate's clock pin or of the leaf's buffer, or of a
# buffer of their own where the leaf also drives gates.
proc quarter_groups {net_name} {
    set block [ord::get_db_block]
    set groups {}
    set nets [list [$block findNet $net_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        set registers {}
        set shared 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [[$load findITerm X] getNet]
                incr shared
            } elseif {[string match sg13g2_slgcp* $master]} {
                set gated [[$load findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend groups [list $iterm [tree_sinks [$gated getName]] 0]
                }
                incr shared
            } elseif {[is_register $load]} {
                lappend registers $iterm
            } else {
                incr shared
            }
        }
        if {[llength $registers]} {
            set pins [lmap iterm $registers {timing_pin $iterm}]
            if {$shared || [$net getName] eq $net_name || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
                foreach cluster [location_clusters $registers] {
                    set pins [lmap iterm $cluster {timing_pin $iterm}]
                    lappend groups [list $pins $pins 1]
                }
            } else {
                lappend groups [list [$driver findITerm A] $pins 0]
            }
        }
    }
    return $groups
}

# A bank takes the longest cell that ends at most 0.04 ns past the target.
# With cells that had to end 0.02 ns short of it, a bank could stay up to
# 0.14 ns early: u_slice3's wr_data bank stayed 0.091 ns early on placement
# parasitics, and its data reached u_chan3 0.033 ns before the partition's
# port registers at slow in the flat run, against a minimum budget of 0
# (nfc-strip-banks). Banks now end within 0.08 ns early and 0.04 ns late of
# their quarter's target.
set ::bank_overshoot 0.04
set bank_cells 0
set bank_buffers 0
dict for {port quarters} $quarter_nets {
    set latency [view_latency $port]
    dict for {index quarter_net} $quarters {
        set target [expr {[get_property [get_pins u_chan$index/$port] arrival_max_rise] + $latency}]
        set groups [quarter_groups ${port}_quarter$index]
        for {set round 0} {$round < 8} {incr round} {
            set changed 0
            for {set number 0} {$number < [llength $groups]} {incr number} {
                lassign [lindex $groups $number] anchor sinks own
                if {![llength $sinks]} {
                    continue
                }
                set difference [expr {$target - [mean [sink_arrivals $sinks]]}]
                if {$own} {
                    set cells {sg13g2_buf_4 0.12}
                } else {
                    set cells $delay_cells
                }
                set cell ""
                foreach {name delay} $cells {
                    if {$delay <= $difference + $::bank_overshoot} {
                        set cell $name
                        break
                    }
                }
                if {$cell eq ""} {
                    continue
                }
                set name ${port}_bank${index}_[incr bank_cells]
                if {$own} {
                    set x [expr {[mean [lmap pin $sinks {lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0}]] / $dbu}]
                    set y [expr {[mean [lmap pin $sinks {lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 1}]] / $dbu}]
                    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $sinks 0]] -load_pins $sinks \
                        -location [list $x $y] -buffer_name $name -net_name $name
                    set clock_net [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $sinks 0]]] findITerm CLK] getNet]
                    foreach iterm [$clock_net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set anchor [[$iterm getInst] findITerm A]
                        }
                    }
                    incr bank_buffers
                } else {
                    lassign [[$anchor getInst] getLocation] x y
                    insert_buffer -buffer_cell $cell -load_pins [timing_pin $anchor] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
                }
                lset groups $number [list $anchor $sinks 0]
                incr changed
            }
            if {!$changed} {
                break
            }
            estimate_parasitics -placement
        }
    }
}
puts "cts: $bank_cells cells ahead of gated banks and leaves, $bank_buffers of them buffers of their own"

# insertion delay, and each quarter's registers against the partition's
# port registers, at the slow corner
set lines {}
dict for {port quarters} $quarter_nets {
    set latency [view_latency $port]
    set all {}
    dict for {index quarter_net} $quarters {
        set pin_arrival [get_property [get_pins u_chan$index/$port] arrival_max_rise]
        set arrivals [sink_arrivals [quarter_registers $port $index]]
        lappend all {*}[sink_arrivals [tree_sinks ${port}_quarter$index]]
        set target [expr {$pin_arrival + $latency}]
        lappend lines [format "%-8s quarter %d  partition pin %.3f  port registers %.3f  registers %.3f to %.3f, mean %.3f, skew %+.3f ns" \
            $port $index $pin_arrival $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [mean $arrivals] [expr {[mean $arrivals] - $target}]]
    }
    lappend lines [format "%-8s insertion %.3f to %.3f ns, mean %.3f ns, partition latency %.3f ns" $port \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] $latency]
}
set report [open [stage_report cts_balance.rpt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# each SRAM on the register tree's leaf nearest its clock pin that still has
# room, which the tree builder names after the clock net, or on the buffer
# of a leaf's registers delayed above
foreach {inst root} $srams {
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![regexp "^(clknet_.*_${root}_quarter|${root}_bank)\\d+" [$net getName]] || [string match *ring_clk* [$net getName]]} {
            continue
        }
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks >= 8 || [[$driver getMaster] isBlock]} {
            continue
        }
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {!$flops} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock leaf with room for [$inst getName]"
    }
    $clock_pin connect $best
    puts [format "cts: [$inst getName] on [$best getName], %.0f um from its driver" [expr {double($best_distance) / $dbu}]]
}

# The regions have held the units through placement and the tree. Joined to
# them, the tree's buffers left a slice's region unplaceable (DPL-0017), and
# kept out, 480 of them found no site nearby (DPL-0036), so the regions go
# before the tree is legalized.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
detailed_placement
check_placement -verbose

save_stage
