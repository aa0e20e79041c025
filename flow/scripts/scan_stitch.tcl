# chains by placement. SCAN_CHAINS gives the clock of each scan_in and
# scan_out bit, the flops of a clock are split west to east into that clock's
# chains, and each chain runs through its part in bands from the north edge
# down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port that reaches a clock pin, through gates and buffers
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                set input_net [$input getNet]
                if {[$input isInputSignal] && $input_net ne "NULL"
                    && [[$input getMTerm] getName] in {A CLK}} {
                    set root [clock_root $input_net]
                }
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# scan flops and their clocks, where a synchronizer's first stage travels
# with the stage it feeds, so that no chain ends on it
set units {}
set followers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {![regexp {(^|\.)stage1\$} [$inst getName]]} {
        continue
    }
    set next {}
    foreach iterm [[q_net $inst] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set followers [$inst getName] [lindex $next 0]
}
set followed [dict values $followers]

foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || $inst in $followed} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "flop [$inst getName] has no clock port"
    }
    set members [list $inst]
    if {[dict exists $followers [$inst getName]]} {
        lappend members [dict get $followers [$inst getName]]
    }
    lassign [$inst getLocation] x y
    lappend units [list $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members [llength $members]]
}

# a hardened partition's own chains join as segments from its scan_in pin to
# its scan_out pin, each counted as BLOCK_SCAN_WEIGHT flops
if {[info exists ::env(BLOCK_SCAN_CHAINS)]} {
    set weight [expr {[info exists ::env(BLOCK_SCAN_WEIGHT)] ? $::env(BLOCK_SCAN_WEIGHT) : 1000}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} {
            continue
        }
        set index 0
        foreach clock $::env(BLOCK_SCAN_CHAINS) {
            set scan_in [$inst findITerm "scan_in\[$index\]"]
            lassign [$scan_in getAvgXY] found x y
            lappend units [list $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [list [list segment $inst $index]] $weight]
            incr index
        }
    }
}

set chain_clocks $::env(SCAN_CHAINS)
foreach clock [lsort -unique $chain_clocks] {
    set chains {}
    for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
        if {[lindex $chain_clocks $index] eq $clock} {
            lappend chains $index
        }
    }
    set mine [lsort -real -index 1 [lsearch -all -inline -index 0 $units $clock]]
    if {![llength $mine]} {
        error "no flop on $clock"
    }

    set total 0
    foreach unit $mine {
        incr total [lindex $unit 4]
    }
    set part 0
    set start 0
    set sum 0
    foreach chain $chains {
        incr part
        set share [expr {$part * $total / [llength $chains]}]
        set end $start
        while {$end < [llength $mine] && ($sum < $share || $part == [llength $chains])} {
            incr sum [lindex $mine $end 4]
            incr end
        }
        set region [lrange $mine $start [expr {$end - 1}]]
        set start $end
        if {![llength $region]} {
            error "chain $chain on $clock gets no flop"
        }

        # bands about two flops apart in rows of the region's width
        set xs [lmap unit $region {lindex $unit 1}]
        set ys [lmap unit $region {lindex $unit 2}]
        set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set top [tcl::mathfunc::max {*}$ys]
        set height [expr {max(1.0, $top - [tcl::mathfunc::min {*}$ys])}]
        set band [expr {max(4.0, 2.0 * sqrt($width * $height / [llength $region]))}]
        set keyed {}
        foreach unit $region {
            set row [expr {int(($top - [lindex $unit 2]) / $band)}]
            set along [expr {$row % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
            lappend keyed [list $row $along $unit]
        }
        set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set length 0
        foreach entry $ordered {
            foreach member [lindex $entry 2 3] {
                if {[lindex $member 0] eq "segment"} {
                    lassign $member kind inst index
                    set scan_in [$inst findITerm "scan_in\[$index\]"]
                    $scan_in disconnect
                    $scan_in connect $net
                    set scan_out [$inst findITerm "scan_out\[$index\]"]
                    set net [$scan_out getNet]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
                        $scan_out connect $net
                    }
                    incr length [lindex $entry 2 4]
                    continue
                }
                set scd [$member findITerm SCD]
                $scd disconnect
                $scd connect $net
                set net [q_net $member]
                incr length
            }
        }

        # the chain's last Q takes over scan_out from the tie that drove it
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm isInputSignal}] 0]
            if {![llength $loads]} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts "scan: chain $chain on $clock, $length flops"
    }
}

# the placeholder tie has no load left
set low [$block findNet scan_data_low]
foreach iterm [$low getITerms] {
    if {[$iterm isInputSignal]} {
        error "scan input [[$iterm getInst] getName] left unstitched"
    }
}
odb::dbInst_destroy [$block findInst scan_data_tie]
odb::dbNet_destroy $low
