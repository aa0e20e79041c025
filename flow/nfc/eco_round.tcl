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
source $::env(NFC_ROOT)/flow/scripts/eco.tcl
