set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# partitions in a row, west to east, above the south band
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nfc_channel"} {
        lappend channels [list [$inst getName] $inst]
    }
}
if {[llength $channels] != 4} {
    error "expected four partitions, found [llength $channels]"
}
set gap [expr {round($::env(PARTITION_GAP) * $dbu)}]
set band [expr {$::env(SOUTH_BAND_ROWS) * 3780 * $dbu / 1000}]
set x [$core xMin]
foreach entry [lsort -index 0 $channels] {
    set inst [lindex $entry 1]
    $inst setOrient R0
    $inst setLocation $x [expr {[$core yMin] + $band}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}

# the SRAMs at the ends of the strip, against the north edge with their pins
# facing south, so that the channel buses converge in the centre unhindered
proc place_sram {master_name side} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $master_name} {
            continue
        }
        set x [expr {$side eq "west" ? [$core xMin] : [$core xMax] - [$master getWidth]}]
        $inst setOrient R0
        $inst setLocation $x [expr {[$core yMax] - [$master getHeight]}]
        $inst setPlacementStatus FIRM
        return
    }
    error "no $master_name"
}
place_sram RM_IHPSG13_1P_256x64_c2_bm_bist west
place_sram RM_IHPSG13_1P_256x32_c2_bm_bist east

# keep-out around the SRAMs, while the partitions' edges need none
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
