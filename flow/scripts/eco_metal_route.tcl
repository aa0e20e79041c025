source $::env(NFC_ROOT)/flow/scripts/load.tcl

# The base comes from its DEF, because a routed .odb brings the global
# router's guides of every held net, and the detailed router then stops
# (DRT-0218, guide is not connected to design).
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def [file rootname $::env(ECO_BASE)].def
set block [ord::get_db_block]
source $::env(NFC_ROOT)/flow/scripts/keepout.tcl
margin_keepout set
set work $::env(ECO_METAL_WORK)
set request [read [open $work/request.txt]]

# changed nets, connected as in the stage's database
set changed [dict create]
dict for {name entry} [dict get $request nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType [lindex $entry 0]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    dict set changed $name $net
}
dict for {name entry} [dict get $request nets] {
    set net [dict get $changed $name]
    foreach pin [lindex $entry 1] {
        lassign $pin inst_name term_name
        if {$inst_name eq "PIN"} {
            if {[[$block findBTerm $term_name] getNet] ne $net} {
                error "port $term_name is not on net $name"
            }
            continue
        }
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# held nets that an earlier session found in the way are routed too
foreach name [dict get $request release] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name to release"
    }
    dict set changed $name $net
}

# diodes that an earlier session chose, each taken from its tie net
foreach {diode_name net_name} [dict get $request connected] {
    set iterm [[$block findInst $diode_name] findITerm A]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed [$old getName] $old
    }
    $iterm connect [dict get $changed $net_name]
}

set decoder_steps [dict create]
foreach step {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set decoder_steps [set odb::dbWireDecoder_$step] $step
}

proc next_step {decoder} {
    return [dict get $::decoder_steps [$decoder next]]
}

# The decoder's getRect takes references, which Tcl can't pass, so a
# patch's four offsets from the last point are read from the wire's data.
proc patch_offsets {wire decoder} {
    set index [$decoder getJunctionId]
    return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

proc half_width {layer rule} {
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        return [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
    }
    return [expr {[$layer getWidth] / 2}]
}

# an end without its own extension is extended by the half width
proc segment_box {from to half} {
    lassign $from x1 y1 ext1
    lassign $to x2 y2 ext2
    if {$ext1 eq ""} {
        set ext1 $half
    }
    if {$ext2 eq ""} {
        set ext2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
        return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
    }
    return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
}

# The router rips up and moves regular wires next to its work, FIXED or
# dont_touch alike, but never special wiring. Every segment, via and patch
# of a held net becomes a special box of the same shape.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set rule NULL
        set point {}
        while {[set step [next_step $decoder]] ne "END_DECODE"} {
            switch $step {
                PATH - JUNCTION - SHORT - VWIRE {
                    set layer [$decoder getLayer]
                    set rule NULL
                    set point {}
                }
                RULE {
                    set rule [[$decoder getRule] getNonDefaultRule]
                }
                POINT - POINT_EXT {
                    if {$step eq "POINT"} {
                        set next [$decoder getPoint]
                    } else {
                        set next [$decoder getPoint_ext]
                    }
                    if {[llength $point] && [lrange $point 0 1] ne [lrange $next 0 1]} {
                        odb::dbSBox_create $swire $layer {*}[segment_box $point $next [half_width $layer $rule]] NONE
                        set point $next
                    } elseif {![llength $point] || [llength $next] == 3} {
                        set point $next
                    }
                }
                VIA - TECH_VIA {
                    set via [expr {$step eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                    set point [lrange $point 0 1]
                    odb::dbSBox_create $swire $via {*}$point NONE
                    set layer [$decoder getLayer]
                }
                RECT {
                    lassign $point x y
                    lassign [patch_offsets $wire $decoder] x1 y1 x2 y2
                    odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {![$net isSpecial]} {
        hold_net $net
        incr held
    }
}
puts "eco_metal: [dict size $changed] nets to route, $held held as special wiring"

# A changed net routed in the track beside a held clock wire adds its
# coupling to the clock net, and so moves the latency of every register
# below it. A level that holds its clock latency to the base's
# (ECO_CLOCK_KEEPOUT, see its eco.mk) keeps the changed nets out of the
# tracks beside each held clock wire of at least that many microns, by
# obstructions of this session alone: each wire widened by its layer's pitch
# on both sides. Over a cell that a changed net reaches, and two pitches
# either side of it, the tracks stay open, so that the net can reach its pin.
proc open_spans {low high cells horizontal margin} {
    set spans [list [list $low $high]]
    foreach cell $cells {
        if {$horizontal} {
            set cut_low [expr {[$cell xMin] - $margin}]
            set cut_high [expr {[$cell xMax] + $margin}]
        } else {
            set cut_low [expr {[$cell yMin] - $margin}]
            set cut_high [expr {[$cell yMax] + $margin}]
        }
        set left {}
        foreach span $spans {
            lassign $span from to
            if {$cut_high <= $from || $cut_low >= $to} {
                lappend left $span
                continue
            }
            if {$cut_low > $from} {
                lappend left [list $from $cut_low]
            }
            if {$cut_high < $to} {
                lappend left [list $cut_high $to]
            }
        }
        set spans $left
    }
    return $spans
}
if {[info exists ::env(ECO_CLOCK_KEEPOUT)]} {
    set units [$block getDbUnitsPerMicron]
    set shortest [expr {round($::env(ECO_CLOCK_KEEPOUT) * $units)}]
    set reached {}
    dict for {name net} $changed {
        foreach iterm [$net getITerms] {
            lappend reached [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend reached [$bterm getBBox]
        }
    }
    set kept 0
    set cut 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] == 0} {
                    continue
                }
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                set pitch [$layer getPitch]
                set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
                if {$horizontal} {
                    set low $x1
                    set high $x2
                    set y1 [expr {$y1 - $pitch}]
                    set y2 [expr {$y2 + $pitch}]
                } else {
                    set low $y1
                    set high $y2
                    set x1 [expr {$x1 - $pitch}]
                    set x2 [expr {$x2 + $pitch}]
                }
                if {$high - $low < $shortest} {
                    continue
                }
                set beside {}
                foreach cell $reached {
                    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
                        lappend beside $cell
                    }
                }
                set spans [open_spans $low $high $beside $horizontal [expr {2 * $pitch}]]
                if {[llength $beside]} {
                    incr cut
                }
                foreach span $spans {
                    lassign $span from to
                    if {$to - $from < $pitch} {
                        continue
                    }
                    if {$horizontal} {
                        odb::dbObstruction_create $block $layer $from $y1 $to $y2
                    } else {
                        odb::dbObstruction_create $block $layer $x1 $from $x2 $to
                    }
                    incr kept
                }
            }
        }
    }
    puts "eco_metal: tracks beside held clock wires kept free by $kept obstructions, $cut of the wires\
        left open over cells of changed nets"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A level may give the changed nets adjustments of their own
# (ECO_METAL_LAYER_ADJUSTMENTS, see its eco.mk), else they take the level's.
foreach variable {ECO_METAL_LAYER_ADJUSTMENTS GRT_LAYER_ADJUSTMENTS} {
    if {[info exists ::env($variable)]} {
        foreach {layer adjustment} $::env($variable) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        puts "eco_metal: layer adjustments of $variable: $::env($variable)"
        break
    }
}

proc route {{iterations 64}} {
    global_route -congestion_report_file [stage_report eco_metal_congestion.rpt]
    detailed_route -output_drc [stage_report eco_metal_drc.rpt] -verbose 1 -droute_end_iter $iterations
}

# A spare's output is open in the base, so other nets' Metal2 may cross it.
# A short pass finds the held signal nets that the router reports against a
# changed net, and the stage starts a new session that routes them too. A
# held clock net there is handled below. The last session routes to the end.
proc write_result {result} {
    set stream [open $::work/routed.txt w]
    puts $stream $result
    close $stream
}
route [expr {[dict get $request final] ? 64 : 6}]
set stream [open [stage_report eco_metal_drc.rpt]]
set report [read $stream]
close $stream
set blocking {}
foreach {line first second} [regexp -all -inline -line {srcs: net:(\S+) net:(\S+)} $report] {
    foreach {held other} [list $first $second $second $first] {
        if {[dict exists $changed $other] && ![dict exists $changed $held]} {
            lappend blocking $held
        }
    }
}
# A held clock net can't move. Where one crosses a changed net at the pins of
# a spare gate that the edits took, the edits start again from the base
# without that gate; a clock net in the way anywhere else is handled below.
set units [$block getDbUnitsPerMicron]
set reach [expr {2 * $units}]
set avoid {}
set stuck {}
set stuck_clocks {}
foreach {entry first second x1 y1 x2 y2} [regexp -all -inline \
        {srcs: net:(\S+) net:(\S+)\s*\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $report] {
    foreach {held other} [list $first $second $second $first] {
        if {![dict exists $changed $other] || [dict exists $changed $held] ||
                [[$block findNet $held] getSigType] ne "CLOCK"} {
            continue
        }
        set spares {}
        foreach iterm [[dict get $changed $other] getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            if {[string match spare_* [$inst getName]] && ![string match spare_*_diode [$inst getName]] &&
                    [$box xMin] - $reach <= $x2 * $units && [$box xMax] + $reach >= $x1 * $units &&
                    [$box yMin] - $reach <= $y2 * $units && [$box yMax] + $reach >= $y1 * $units} {
                lappend spares [$inst getName]
            }
        }
        if {[llength $spares]} {
            lappend avoid {*}$spares
        } else {
            lappend stuck "$held across $other at ($x1, $y1)"
            lappend stuck_clocks $held
        }
    }
}
if {[llength $avoid]} {
    write_result [dict create avoid [lsort -unique $avoid]]
    puts "eco_metal: held clock nets cross spare gates [lsort -unique $avoid]"
    exit 0
}
# Away from a spare's pins, as at a load pin of a net that gained a pin, the
# short pass may leave a changed net too near a held clock net. That clock
# net is not released; the changed net goes on to the long pass. Where the
# long pass leaves it there too, the clock net is routed with the changed
# nets in one more long session, since its wires are not part of the frozen
# clock tree (its cells, places and sinks), and sign-off times the result.
if {[llength $stuck] && [dict get $request final]} {
    set stuck_clocks [lsort -unique $stuck_clocks]
    foreach name $stuck_clocks {
        if {$name in [dict get $request release]} {
            error "clock net $name, routed with the changed nets, still lies against them"
        }
    }
    write_result [dict create retry $stuck_clocks]
    puts "eco_metal: held clock nets that the long pass left against changed nets, to be routed with them:\
        [join [lsort -unique $stuck] {; }]"
    exit 0
}
if {[llength $stuck]} {
    puts "eco_metal: held clock nets next to changed nets, left to the long pass: [join [lsort -unique $stuck] {; }]"
}
set signal_blocking {}
foreach name [lsort -unique $blocking] {
    if {[[$block findNet $name] getSigType] ne "CLOCK"} {
        lappend signal_blocking $name
    }
}
set blocking $signal_blocking
set violations [regexp -all -line {^\s*violation type:} $report]
if {[llength $blocking] || ($violations && ![dict get $request final])} {
    write_result [dict create retry [lsort -unique $blocking]]
    puts "eco_metal: $violations violations, [llength [lsort -unique $blocking]] held nets in the way"
    exit 0
}

# a spare diode is free when its pin is open or on a tie cell's net
proc free_diode {inst} {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        error "[$inst getName] is no antenna diode"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The pins of a net at which check_antennas finds a ratio over its limit,
# read from its verbose report
proc violating_pins {name} {
    utl::teeStringBegin
    check_antennas -verbose -net $name
    set text [utl::teeStringEnd]
    set pins {}
    set pin ""
    set ratio ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            set ratio ""
        } elseif {[regexp {ratio:\s+([\d.]+)\s*$} $line -> value] && ![string match "*Required*" $line]} {
            set ratio $value
        } elseif {[regexp {Required ratio:\s+([\d.]+)} $line -> limit]} {
            if {$ratio ne "" && $limit > 0 && $ratio > $limit && $pin ni $pins} {
                lappend pins $pin
            }
            set ratio ""
        }
    }
    return $pins
}

proc pin_location {pin_name} {
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance of antenna pin $pin_name"
    }
    return [$inst getLocation]
}

set candidates {}
foreach name [dict get $request diodes] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no diode $name"
    }
    if {[free_diode $inst]} {
        lappend candidates $inst
    }
}
puts "eco_metal: [llength $candidates] free spare diodes"

# A changed net that breaks an antenna rule takes a free spare diode near the
# pin that breaks it, because a far diode joins the net through upper metal
# and leaves the lower layer that breaks the rule as it was. Nearest pairs of
# pin and diode go first, so that a diode next to one net's pin is not given
# to another net for a pin far from it. A new session routes the nets, with
# the tie nets that gave the diodes up, from the start.
set pairs {}
set breaking {}
dict for {name net} $changed {
    if {![check_antennas -net $name]} {
        continue
    }
    set pins [violating_pins $name]
    if {![llength $pins]} {
        error "$name breaks an antenna rule, but its report names no pin over a limit"
    }
    lappend breaking $name
    puts "eco_metal: $name breaks an antenna rule at [join $pins { }]"
    foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        foreach inst $candidates {
            lassign [$inst getLocation] x y
            lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $name [$inst getName]]
        }
    }
}
set added {}
set served {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name diode
    if {$name in $served || $diode in $taken} {
        continue
    }
    lappend served $name
    lappend taken $diode
    lappend added $diode $name
    puts [format "eco_metal: %s to be connected to %s, %.1f um from the pin" $diode $name \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
foreach name $breaking {
    if {$name ni $served} {
        error "$name breaks an antenna rule and no free spare diode is left"
    }
}
set connected [dict get $request connected]
if {[llength $added]} {
    write_result [dict create retry {} connected [concat $connected $added]]
    exit 0
}

# Each new wire leaves as the encoder steps that rebuild it. The router
# writes every path from its own first point, so a branch from an earlier
# junction would be a wire that this stage did not expect.
proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set step [next_step $decoder]] ne "END_DECODE"} {
        switch $step {
            PATH {
                set path [list path [[$decoder getLayer] getName] [$decoder getWireType] ""]
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    lset path 3 [[[$decoder getRule] getNonDefaultRule] getName]
                }
                lappend steps $path
            }
            POINT {
                lappend steps [list point {*}[$decoder getPoint]]
            }
            POINT_EXT {
                lappend steps [list point {*}[$decoder getPoint_ext]]
            }
            TECH_VIA {
                lappend steps [list tech_via [[$decoder getTechVia] getName]]
            }
            VIA {
                lappend steps [list via [[$decoder getVia] getName]]
            }
            RECT {
                lappend steps [list rect {*}[patch_offsets $wire $decoder]]
            }
            RULE - ITERM - BTERM {
            }
            default {
                error "[[$wire getNet] getName]: the router wrote a $step step"
            }
        }
    }
    return $steps
}

set wires [dict create]
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        dict set wires $name [wire_steps [$net getWire]]
    }
}
set violations [regexp -all -line {^\s*violation type:} [read [open [stage_report eco_metal_drc.rpt]]]]
write_result [dict create nets [dict keys $changed] diodes $connected wires $wires violations $violations]
