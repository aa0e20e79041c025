# The partition's abstract is written from its placed database, and the top
# is placed and routed against that abstract's obstructions. Those span the
# core from left to right and the die from bottom to top, since the pins lie
# on the bottom and top edges, and they leave the die's left and right
# margins to the top's routing. The partition's router keeps out of those
# margins, so that its routed views obstruct what the abstract did: every
# routing layer up to the highest signal layer is obstructed there from
# global routing on, and the final stage takes the obstructions out ahead of
# its database, DEF and views. The revision 02h routing sessions set them too. At the top, which
# no abstract stands for, this does nothing.
proc margin_keepout {action} {
    if {$::env(LEVEL) ne "nfc_channel"} {
        return
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set boxes [list [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
        [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]]]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers $layer
        }
        if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
            break
        }
    }
    set count 0
    if {$action eq "set"} {
        foreach layer $layers {
            foreach box $boxes {
                odb::dbObstruction_create $block $layer {*}$box
                incr count
            }
        }
        puts "keepout: $count obstructions in the die's left and right margins"
    } elseif {$action eq "remove"} {
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes &&
                    [$box getTechLayer] in $layers} {
                odb::dbObstruction_destroy $obstruction
                incr count
            }
        }
        if {$count != [llength $layers] * [llength $boxes]} {
            error "keepout: [expr {[llength $layers] * [llength $boxes]}] margin obstructions expected, $count found"
        }
        puts "keepout: $count obstructions in the die's margins taken out"
    } else {
        error "keepout: no action $action"
    }
}
