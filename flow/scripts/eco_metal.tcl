source $::env(NFC_ROOT)/flow/scripts/load.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set started [clock seconds]

proc minutes {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

# each signal net's instance and port pins
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend list [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# new nets, nets that gained or lost a pin, and nets that are gone
proc changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    dict for {name pins} $before {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    return [lsort $changed]
}

# The edits run in a scope of their own, so that their variables leave this
# script's alone. They may name the spare diodes in eco_diodes, and else
# every spare cluster's diode may serve.
proc apply_edits {} {
    source $::env(ECO_EDITS)
    if {[info exists eco_diodes]} {
        return $eco_diodes
    }
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_diode [$inst getName]]} {
            lappend diodes [$inst getName]
        }
    }
    return $diodes
}

# Spare gates that a held clock net crosses at their pins: the stage starts
# again in a new session from the base, its edits leaving those gates out
# (ECO_AVOID, which eco_spares.tcl reads).
set avoided [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : {}}]
if {[llength $avoided]} {
    puts "eco_metal: the edits leave out spare gates that held clock nets cross: $avoided"
}
proc restart_without {gates} {
    set avoid [lsort -unique [concat $::avoided $gates]]
    if {[llength $avoid] == [llength $::avoided] || [llength $avoid] > 12} {
        error "held clock nets still cross spare gates, left out: $::avoided, crossed: $gates"
    }
    puts "eco_metal: held clock nets cross spare gates $gates; the edits start again from the base without them"
    exec env ECO_AVOID=$avoid $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -no_init -no_splash -exit \
        $::env(NFC_ROOT)/flow/scripts/eco_metal.tcl >@ stdout 2>@ stderr
    exit 0
}

set pins_before [net_pins]
set diodes [apply_edits]
set pins_after [net_pins]
set changed [changed_nets $pins_before $pins_after]
if {![llength $changed]} {
    error "the edits in $::env(ECO_EDITS) change no connection"
}

# routing session
set work $::env(STAGE_DIR)/eco_metal
file mkdir $work
set request [dict create diodes $diodes nets {}]
foreach name $changed {
    if {[dict exists $pins_after $name]} {
        dict set request nets $name [list [[$block findNet $name] getSigType] [dict get $pins_after $name]]
    }
}

# sessions until one routes clean or the last has routed to the end; each
# takes the held nets that the one before found in the way
dict set request release {}
dict set request connected {}
dict set request final 0
for {set session 1} {1} {incr session} {
    if {$session == 4} {
        dict set request final 1
    }
    set stream [open $work/request.txt w]
    puts $stream $request
    close $stream
    exec env ECO_METAL_WORK=$work $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -no_init -no_splash -exit \
        $::env(NFC_ROOT)/flow/scripts/eco_metal_route.tcl >@ stdout 2>@ stderr
    set routed [read [open $work/routed.txt]]
    if {[dict exists $routed avoid]} {
        restart_without [dict get $routed avoid]
    }
    if {![dict exists $routed retry]} {
        break
    }
    if {$session == 12} {
        error "twelve routing sessions left nets in the way or without a diode: [dict get $routed retry]"
    }
    if {[dict exists $routed connected]} {
        dict set request connected [dict get $routed connected]
    } elseif {![llength [dict get $routed retry]]} {
        dict set request final 1
    }
    dict set request release [lsort -unique [concat [dict get $request release] [dict get $routed retry]]]
    puts "eco_metal: session $session, [llength [dict get $request release]] held nets to route as well"
}
puts "eco_metal: routed in $session sessions, [minutes]"

# Diodes connected against antenna rules. Spares and their tie nets are
# dont_touch, which odb enforces on every connection (ODB-0370, ODB-0372),
# so the flags are lifted for the move and set again.
foreach {diode_name net_name} [dict get $routed diodes] {
    set diode [$block findInst $diode_name]
    set diode_kept [$diode isDoNotTouch]
    $diode setDoNotTouch 0
    set iterm [$diode findITerm A]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect [$block findNet $net_name]
    $diode setDoNotTouch $diode_kept
    puts "eco_metal: $diode_name connected to $net_name"
}

# A net whose diode an edit freed may take it back and end with the base's
# pins, so the routed nets, not the changed pins, say which wires are new.
set touched [lsort [dict get $routed nets]]
foreach name [changed_nets $pins_before [net_pins]] {
    if {[$block findNet $name] eq "NULL"} {
        lappend touched $name
    } elseif {$name ni $touched} {
        error "net $name changed its pins but was not routed"
    }
}

proc layer_rule {rule_name layer} {
    if {$rule_name eq ""} {
        return ""
    }
    set layer_rule [[[ord::get_db_block] findNonDefaultRule $rule_name] getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        error "non-default rule $rule_name has no rule for [$layer getName]"
    }
    return $layer_rule
}

proc build_wire {net steps} {
    set tech [ord::get_db_tech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach step $steps {
        set values [lassign $step kind]
        switch $kind {
            path {
                lassign $values layer_name type rule_name
                set layer [$tech findLayer $layer_name]
                $encoder newPath $layer $type {*}[layer_rule $rule_name $layer]
            }
            point {
                $encoder addPoint {*}$values
            }
            tech_via {
                $encoder addTechVia [$tech findVia $values]
            }
            via {
                set via [[ord::get_db_block] findVia $values]
                if {$via eq "NULL"} {
                    error "[$net getName]: the router made via $values, which the base lacks"
                }
                $encoder addVia $via
            }
            rect {
                $encoder addRect {*}$values
            }
        }
    }
    $encoder end
}

# new wires of the touched nets, whose old guides go with their old wires
set wires [dict get $routed wires]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    if {[dict exists $wires $name]} {
        build_wire $net [dict get $wires $name]
    }
}
puts "eco_metal: [llength $touched] touched nets: [join $touched { }]"
set touched_clocks {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend touched_clocks $name
    }
}
puts "eco_metal: [llength $touched_clocks] clock nets among them: [join $touched_clocks { }]"

# routing and antenna checks
set violations [dict get $routed violations]
set antenna_nets [check_antennas -report_file [stage_report eco_metal_antennas.rpt]]
puts "eco_metal: $violations routing violations, $antenna_nets nets that break antenna rules"
if {$violations} {
    error "$violations routing violations remain, see [stage_report eco_metal_drc.rpt]"
}
if {$antenna_nets} {
    error "$antenna_nets nets break antenna rules, see [stage_report eco_metal_antennas.rpt]"
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# the DEF ahead of its NETS section, and each net's entry
proc def_parts {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text $start]
    set nets [dict create]
    foreach entry [lrange [split [string map {"\n    - " \x01} [string range $text $start $end]] \x01] 1 end] {
        dict set nets [lindex [split $entry] 0] $entry
    }
    return [list [string range $text 0 $start] $nets]
}

# every untouched net against the base, wire for wire
set stem [file rootname $::env(STAGE_DIR)/$::env(STAGE_OUT)]
write_def $stem.def
lassign [def_parts [file rootname $::env(ECO_BASE)].def] base_head base_nets
lassign [def_parts $stem.def] head nets
if {$head ne $base_head} {
    error "the result differs from the base outside its nets: cells, ports, grid or tracks"
}
set compared 0
set differing {}
set clocks 0
set clocks_differing 0
dict for {name text} $base_nets {
    if {$name in $touched} {
        continue
    }
    set clock [string match "*+ USE CLOCK*" $text]
    incr compared
    incr clocks $clock
    if {![dict exists $nets $name] || [dict get $nets $name] ne $text} {
        lappend differing $name
        incr clocks_differing $clock
    }
}
puts "eco_metal: [llength $differing] of $compared untouched nets differ from the base,\
    $clocks_differing of $clocks clock nets"
if {[llength $differing]} {
    error "untouched nets differ from the base: [lrange $differing 0 19]"
}

# the routed database keeps out of the partition's margins until the final
# stage, as the base's did, and the final stage takes the obstructions out
source $::env(NFC_ROOT)/flow/scripts/keepout.tcl
margin_keepout set
save_stage
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v
puts "eco_metal: done, [minutes]"
