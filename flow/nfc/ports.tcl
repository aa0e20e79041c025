# every PHY port's buffer in the south band, right above its pin. An
# output's buffer drives the pin's load: as sg13g2_buf_1 it took 0.35 ns at
# slow against the 0.2 ns that the partition's PHY output budget leaves the
# south band, and u_chan0's outputs missed their budget by up to 0.009 ns in
# the flat run (nfc-strip-banks); it is sg13g2_buf_2, as wide as the pins'
# pitch of 2.4 um, so that every buffer still sits in the band's first row,
# within 20 um of its pin. An sg13g2_buf_4 is 3.84 um wide, and legalization
# pushed 24 of them farther (floorplan check in CI on f562c58). Inputs keep
# theirs, since their minimum budget wants them no faster.
set block [ord::get_db_block]
set core [$block getCoreArea]
set output_buffer [[ord::get_db] findMaster sg13g2_buf_2]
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
    if {[$bterm getIoType] eq "OUTPUT"} {
        $buffer swapMaster $output_buffer
    }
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

# whether a chain holds a top flop, walked from its head; a ring_clk chain
# may hold partition segments only, and then stays as it is
proc chain_has_top_flop {net out_buffer} {
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            set term [[$iterm getMTerm] getName]
            if {[$iterm getInst] eq $out_buffer} {
                return 0
            } elseif {$term eq "SCD"} {
                return 1
            } elseif {[string match {scan_in*} $term] && [[[$iterm getInst] getMaster] isBlock]} {
                set next [[$iterm getInst] findITerm [string map {scan_in scan_out} $term]]
            }
        }
        if {$next eq "NULL"} {
            error "scan chain broken at net [$net getName]"
        }
        set net [$next getNet]
    }
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set chain [string map {scan_out scan_in} [$bterm getName]]
    set in_buffer [[lindex [[[$block findBTerm $chain] getNet] getITerms] 0] getInst]
    set out_buffer [[driver_iterm [$bterm getNet]] getInst]
    if {![chain_has_top_flop [[$in_buffer findITerm X] getNet] $out_buffer]} {
        continue
    }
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

# buffer_ports leaves scan_mode alone, since case analysis holds it, and its
# bare wire to the four partitions and their diodes reached 2.549 ns of slew
# at slow against the diodes' 2.507 ns in nfc-1.1-dev. It gets a buffer at
# its pin.
set port [$block findBTerm scan_mode]
set port_net [$port getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_mode_buffer]
set buffered [odb::dbNet_create $block scan_mode_buffered]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered
set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
$buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMax] - 3 * 3780}]
$buffer setPlacementStatus PLACED

# scan_en reaches each partition on a repeater chain of its own from a
# buffer at the port. As leaves of the tree of the strip's scan flops, the
# partitions' pins took 1.9 to 2.3 ns at slow in nfc-1.1-order, on top of
# the port's own budget of 4.25 ns, which is also theirs.
set dbu [$block getDbUnitsPerMicron]
set step [expr {800 * $dbu}]
set row [expr {3780 * $dbu / 1000}]
set port [$block findBTerm scan_en]
set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set root_y [expr {[$core yMax] - 6 * $row}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_partitions]
[$root findITerm A] connect [$port getNet]
[$root findITerm X] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set repeater [[ord::get_db] findMaster sg13g2_buf_8]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nfc_channel"} {
        continue
    }
    set target [$inst findITerm scan_en]
    set box [$target getBBox]
    set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set target_y [expr {[$box yMax] + 3 * $row}]

    # down from the root, then along the strip, a repeater every step
    set down [expr {$root_y - $target_y}]
    set across [expr {$target_x - $root_x}]
    set length [expr {$down + abs($across)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set net $root_net
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / $count}]
        if {$distance <= $down} {
            set x $root_x
            set y [expr {$root_y - $distance}]
        } else {
            set x [expr {$root_x + ($across < 0 ? -1 : 1) * ($distance - $down)}]
            set y $target_y
        }
        set name scan_en_[$inst getName]_$index
        set buffer [odb::dbInst_create $block $repeater ${name}_buffer]
        set next [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set net $next
    }
    $target disconnect
    $target connect $net
    puts "scan: [$inst getName] scan_en through $count repeaters over [expr {$length / $dbu}] um"
}
global_connect

# port buffers inside a region join it
source $::env(NFC_ROOT)/flow/nfc/regions.tcl
join_regions
