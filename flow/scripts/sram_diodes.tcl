# A diode beside every connected input pin of every SRAM, at both levels.
#
# The kit's SRAM LEF gives each input pin a gate area and a partial metal
# area on Metal2, and the router's antenna repair passes every SRAM net by
# them. The kit's stricter antenna deck (the recipe in the sign-off tool's
# closing notes) reads the GDS flat, with the metal and gates inside the
# SRAM, and marked gates inside the page buffers at up to 225.0 against 200
# in nfc-1.1-turn; each new route moved such gates to other pins. So every
# input pin gets a diode, not only those found before. A diode counts only
# from the metal that joins it, so it is placed in the first row beyond the
# macro's keep-out, in the pin's column, where the wire that joins it to the
# pin is short; legalization then moves it and its neighbours by as little
# as it can.
#
# Called after the last timing repair of the level's first global route, so
# that no buffer that repair adds splits a pin from its diode. The caller
# runs global_connect and detailed_placement. Returns the number of diodes.
proc place_sram_input_diodes {master_name prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "sram_diodes: diode cell $master_name not found"
    }
    set placed 0
    set inputs 0
    foreach sram [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
            continue
        }
        set outline [$sram getBBox]
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
                continue
            }
            incr inputs
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$pin_y - [$outline yMin] > [$outline yMax] - $pin_y} {
                set y [expr {[$outline yMax] + $halo}]
            } else {
                set y [expr {[$outline yMin] - $halo - [$master getHeight]}]
            }
            set diode [odb::dbInst_create $block $master "${prefix}_[incr placed]"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
    }
    if {$inputs == 0} {
        error "sram_diodes: no connected SRAM input pin found"
    }
    puts "sram_diodes: $placed diodes beside $inputs SRAM input pins"
    return $placed
}
