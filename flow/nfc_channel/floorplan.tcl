set block [ord::get_db_block]
set core [$block getCoreArea]

# page buffers along the south edge, flush with the west, east and south core
# edges, mirrored so that their pins face north into the logic
set pages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend pages [list [$inst getName] $inst]
    }
}
if {[llength $pages] != 2} {
    error "expected two page buffers, found [llength $pages]"
}
lassign [lsort -index 0 $pages] west east
set west [lindex $west 1]
set east [lindex $east 1]
set width [[$east getMaster] getWidth]

$west setOrient MX
$west setLocation [$core xMin] [$core yMin]
$west setPlacementStatus FIRM
$east setOrient MX
$east setLocation [expr {[$core xMax] - $width}] [$core yMin]
$east setPlacementStatus FIRM

# keep-out: no rows within the halo, wider on the pin side to leave room for
# the registers at the read-data pins and the input delay cells
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# The global placer packed logic into the gap between the buffers, whose mouth
# then overflowed in global routing, because every PHY net leaves through it.
# A soft blockage keeps the placer out and still takes the port buffers and
# repair buffers that legalization puts there.
set dbu [$block getDbUnitsPerMicron]
set gap_blockage [odb::dbBlockage_create $block \
    [expr {[[$west getBBox] xMax] + round($::env(MACRO_HALO_X) * $dbu)}] [expr {[$core yMin] + round(3 * 3.78 * $dbu)}] \
    [expr {[[$east getBBox] xMin] - round($::env(MACRO_HALO_X) * $dbu)}] [[$west getBBox] yMax]]
$gap_blockage setSoft
