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

# A chain that ends in a partition would drive its scan_out port from the
# partition's last scan flop, whose output leaves 2.9 ns after the clock and
# then crosses up to 2.5 mm of the strip against the port's 4.25 ns budget.
# Such a partition segment moves to the head of its chain, where the scan
# input budget is the partition's own, and the chain ends on a top flop.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set chain [string map {scan_out scan_in} [$bterm getName]]
    set in_buffer [[lindex [[[$block findBTerm $chain] getNet] getITerms] 0] getInst]
    set out_buffer [[driver_iterm [$bterm getNet]] getInst]
    for {set round 0} {$round < 4} {incr round} {
        set tail_net [[$out_buffer findITerm A] getNet]
        set tail [driver_iterm $tail_net]
        if {![[[$tail getInst] getMaster] isBlock]} {
            break
        }
        set partition [$tail getInst]
        regexp {scan_out\[(\d+)\]} [[$tail getMTerm] getName] -> index
        set segment_in [$partition findITerm "scan_in\[$index\]"]
        set before_net [$segment_in getNet]
        set head_net [[$in_buffer findITerm X] getNet]
        if {$before_net eq $head_net} {
            error "chain [$bterm getName] holds nothing but partition segments"
        }
        set first [lsearch -all -inline -not [lmap iterm [$head_net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : 0}}] 0]
        if {[llength $first] != 1} {
            error "chain $chain starts on [llength $first] inputs"
        }
        $segment_in disconnect
        $segment_in connect $head_net
        $first disconnect
        $first connect $tail_net
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $before_net
        puts "scan: [$partition getName] segment $index moved to the head of $chain"
        incr moved
    }
}
puts "scan: $moved partition segments moved to the heads of their chains"

# port buffers inside a region join it
source $::env(NFC_ROOT)/flow/nfc/regions.tcl
join_regions
