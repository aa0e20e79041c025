# A later ECO round of the top, on the routed database of the round before.
#
# The router's antenna repair of a round places its diodes FIRM, and the next
# round's move of the cells on an SRAM pin's net (sram_registers_to_pins in
# flow/scripts/eco.tcl, which at the top takes diodes too) cannot move a FIRM
# cell: in the build of f4edf90 the second round stopped at ODB-0359 on
# ANTENNA_64. Once the database is read, each router diode (ANTENNA_*) on a
# net that reaches an SRAM pin is made PLACED, so that the move takes it next
# to its pin as it takes the other diodes; the rest of the round is eco.tcl.
rename read_db nfc_eco_round_read_db
proc read_db {args} {
    nfc_eco_round_read_db {*}$args
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ANTENNA_* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
                $inst setPlacementStatus PLACED
                incr released
                break
            }
        }
    }
    puts "eco_round: $released router diodes on SRAM nets made PLACED"
}

# The partitions' inputs are held to their port budgets by the flow's copy
# of the partition's views (flow/scripts/views.tcl), where hold and setup
# slack at a pin are the budget's margins. repair_timing's hold cell delays a
# path by about 0.56 ns at slow, and it inserts none where setup can't take
# that, so an input whose window between the budgets is narrow keeps its hold
# miss: in the first round of e1f7bde, the phy inputs of all four partitions
# stood at -0.094 ns at slow with 0.275 ns of setup. After repair_timing's
# hold repair, each partition input still under the hold margin gets
# sg13g2_buf_1 in front, one at a time, at most four, while its setup slack
# keeps more than one buffer's worth.
set ::budget_hold_cell sg13g2_buf_1
set ::budget_hold_setup 0.15
proc budget_hold_buffers {margin} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::budget_hold_cell]
    set added 0
    set left {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "nfc_channel"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins $name]
            for {set count 0} {$count < 4} {incr count} {
                set hold [get_property $pin slack_min]
                set setup [get_property $pin slack_max]
                if {$hold eq "" || $hold >= $margin} {
                    break
                }
                if {$setup eq "" || $setup < $::budget_hold_setup} {
                    lappend left [format "%s (hold %.3f, setup %.3f ns)" $name $hold $setup]
                    break
                }
                set net [$iterm getNet]
                set driver [$net getFirstOutput]
                set location [expr {$driver eq "NULL" ? [$inst getLocation] : [[$driver getInst] getLocation]}]
                set buffer [odb::dbInst_create $block $master budget_hold_[incr ::budget_hold_count]]
                set next [odb::dbNet_create $block [$buffer getName]_net]
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $next
                $buffer setLocation {*}$location
                $buffer setPlacementStatus PLACED
                $iterm disconnect
                $iterm connect $next
                incr added
            }
        }
    }
    global_connect
    foreach miss $left {
        puts "eco_round: hold at $miss left, since setup can't take a buffer"
    }
    return $added
}
rename repair_timing nfc_eco_round_repair_timing
proc repair_timing {args} {
    nfc_eco_round_repair_timing {*}$args
    if {"-hold" in $args} {
        set margin [lindex $args [expr {[lsearch $args -hold_margin] + 1}]]
        puts "eco_round: [budget_hold_buffers $margin] buffers in front of partition inputs under the hold margin"
    }
}
source $::env(NFC_ROOT)/flow/scripts/eco.tcl
