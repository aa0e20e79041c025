# Diodes beside page-buffer input pins, placed before global routing.
#
# The kit's SRAM LEF gives its input pins no antenna gate area, so the
# router's antenna repair does not see the gates behind them. The kit's
# stricter antenna deck (the recipe in the sign-off tool's closing notes)
# read on the partition's GDS of run nfc_channel-rebudget showed four gates
# of the page buffers at ratios of 202 to 225 against 200: two in the column
# of A_ADDR[5] and A_BIST_ADDR[5] of each page buffer and one in the column
# of A_MEN of u_page1. Each pin of those columns gets a diode of its own,
# placed on the row above the macro's keep-out and legalized with the rest.
proc place_sram_diodes {pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
    if {$master == "NULL"} {
        error "diode cell $::env(ANTENNA_DIODE) not found"
    }
    set placed 0
    foreach pin $pins {
        lassign [split $pin /] inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst == "NULL"} {
            error "diode pin $pin: no instance $inst_name"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
            error "diode pin $pin: no connected pin $term_name"
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[[$inst getBBox] yMax] + round($::env(MACRO_HALO_Y) * 1000) + 3780}]
        set name "sram_diode_[incr placed]"
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        odb::dbITerm_connect [$diode findITerm A] $net
        puts "diode $name on [$net getName] at $pin"
    }
    global_connect
    detailed_placement
    return $placed
}

set sram_diode_count [place_sram_diodes {
    u_page0.u_macro/A_ADDR[5] u_page0.u_macro/A_BIST_ADDR[5]
    u_page1.u_macro/A_ADDR[5] u_page1.u_macro/A_BIST_ADDR[5] u_page1.u_macro/A_MEN
}]
if {$sram_diode_count != 5} {
    error "placed $sram_diode_count page-buffer diodes, expected 5"
}
