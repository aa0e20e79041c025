# spare cells and registers for an edit file of a metal-only change. A spare
# is free while every input is on its cluster's tie nets and its output is
# open; each one taken is the nearest free one of its kind. Gates named in
# the edit file's ::eco_avoid, or in ECO_AVOID by the routing stage, are not
# taken.
set ::eco_used {}
set ::eco_copies [dict create]
set ::eco_copy_count 0

proc eco_register {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$escaped\$" [$inst getName]] == 0 || [$inst getName] eq $escaped} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# the value of a register, and whether its flop holds it inverted (a reset
# to 1 on a flop that only resets to 0)
proc eco_register_q {name} {
    set inst [eco_register $name]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "register $name drives nothing"
    }
    return [list $net [string match {*_PN1*} [$inst getName]]]
}

proc eco_true_q {name} {
    lassign [eco_register_q $name] net inverted
    if {$inverted} {
        error "register $name is held inverted"
    }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc eco_is_free {inst} {
    if {[lsearch -exact $::eco_used [$inst getName]] >= 0} {
        return 0
    }
    if {[info exists ::eco_avoid] && [lsearch -exact $::eco_avoid [$inst getName]] >= 0} {
        return 0
    }
    if {[info exists ::env(ECO_AVOID)] && [lsearch -exact $::env(ECO_AVOID) [$inst getName]] >= 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
            return 0
        }
    }
    return 1
}

# the nearest free spare gate of a kind (and2, or2, nand2, ...) to a cell
proc eco_spare {kind near} {
    lassign [$near getLocation] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\\d+_${kind}(_\\d+)?\$" [$inst getName]] || ![eco_is_free $inst]} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    lappend ::eco_used [$best getName]
    return $best
}

proc eco_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Liberty's fanout limit of 8 binds a net that the edit loads: at the limit,
# the new load takes the output of a buffer on the net, or of a spare
# inverter behind an inverter on it
proc eco_below_limit {net} {
    if {[eco_load_count $net] < 8} {
        return $net
    }
    if {[dict exists $::eco_copies $net]} {
        return [dict get $::eco_copies $net]
    }
    set copy ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            continue
        }
        set out [$inst findITerm X]
        if {$out eq "NULL"} {
            set out [$inst findITerm Y]
        }
        if {[$out getNet] eq "NULL" || [eco_load_count [$out getNet]] >= 8} {
            continue
        }
        if {$kind eq "buf"} {
            set copy [$out getNet]
        } else {
            set copy [eco_gate inv $inst eco_copy_[incr ::eco_copy_count] [list A [$out getNet]]]
        }
        break
    }
    if {$copy eq ""} {
        error "net [$net getName] is at the fanout limit, with no buffer or inverter on it below the limit"
    }
    puts "eco: [$net getName] is at the fanout limit, its new load takes [$copy getName]"
    dict set ::eco_copies $net $copy
    return $copy
}

# a spare gate driving a new net from the given nets, pins by name
proc eco_gate {kind near output pins} {
    set block [ord::get_db_block]
    set inst [eco_spare $kind $near]

    # spares and their ties are dont_touch against repair; the flag is lifted
    # for the edit alone
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "[$inst getName] has no input $pin"
        }
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect [eco_below_limit $net]
    }
    set out [odb::dbNet_create $block $output]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $out
        }
    }
    $inst setDoNotTouch 1
    puts [format "eco: %s = %s (%s)" $output [$inst getName] [join [lmap {pin net} $pins {string cat $pin "=" [$net getName]}] " "]]
    return $out
}

proc eco_rewire {iterm net} {
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}
