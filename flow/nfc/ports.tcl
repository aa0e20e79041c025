# every PHY port's buffer in the south band, right above its pin
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match phy* [$bterm getName]]} {
        continue
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        error "port [$bterm getName] has [llength $buffers] buffers"
    }
    set buffer [lindex $buffers 0]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
}
