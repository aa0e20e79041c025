# revision 02h of the channel in spare gates: PACE stores at most 851, and ID
# reads 4E43_0102h
source $::env(NFC_ROOT)/flow/scripts/eco_spares.tcl

# Clock leaves' Metal2 crosses these spares' outputs in the bases that the
# routing stage was run on: the or2 in nfc-1.1-dev, the mux2 in
# nfc-1.1-budget, whose reset budget the release builds with
set ::eco_avoid {spare_03_or2_1 spare_03_mux2}

# PACE above 851: x >= 852 is x9 & x8 & (x7 | x6 & (x5 | x4 & (x3 | x2)))
foreach bit {2 3 4 5 6 7 8 9} {
    set x($bit) [eco_true_q "u_ring.write_low\[$bit\]"]
}
set anchor [eco_register "u_ring.pace\[5\]"]
set not_low4 [eco_gate o21ai $anchor eco_pace_not_low4 [list A1 $x(3) A2 $x(2) B1 $x(4)]]
set not_x5 [eco_gate inv $anchor eco_pace_not_x5 [list A $x(5)]]
set low5 [eco_gate nand2 $anchor eco_pace_low5 [list A $not_x5 B $not_low4]]
set not_low7 [eco_gate a21oi $anchor eco_pace_not_low7 [list A1 $x(6) A2 $low5 B1 $x(7)]]
set high [eco_gate and2 $anchor eco_pace_high [list A $x(9) B $x(8)]]

# the mux's A1 stays on its cluster's tie: over = high & ~not_low7
set over_mux [eco_gate mux2 $anchor eco_pace_over_mux [list A0 $high S $not_low7]]
set over [eco_gate buf $anchor eco_pace_over [list A $over_mux]]

# Each PACE flop loads the A1 input of the o21ai at its D on a write. Bits
# that reset to 1 are held inverted and take the written bit there, the
# others its inverse, so A1 | over gives 851's bits in both cases, and bits 9
# and 8 are 1 already.
foreach bit {0 1 2 3 4 5 6 7} {
    set flop [eco_register "u_ring.pace\[$bit\]"]
    set gate [[eco_driver [[$flop findITerm D] getNet]] getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_o21ai_1"} {
        error "PACE bit $bit is loaded by [[$gate getMaster] getName], not an o21ai"
    }
    set data [$gate findITerm A1]
    set inverted [lindex [eco_register_q "u_ring.pace\[$bit\]"] 1]
    set written [eco_true_q "u_ring.write_low\[$bit\]"]
    if {$inverted} {
        set expected $written
    } else {
        set inverter [[eco_driver [$data getNet]] getInst]
        set expected [[$inverter findITerm A] getNet]
        if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
            error "PACE bit $bit takes [[$inverter getMaster] getName], not an inverter"
        }
    }
    if {$expected ne $written} {
        error "PACE bit $bit is written from [[$data getNet] getName], not write_low\[$bit\]"
    }
    eco_rewire $data [eco_gate or2 $flop eco_pace_data$bit [list A [$data getNet] B $over]]
}

# ID revision 01h to 02h
source $::env(NFC_ROOT)/flow/scripts/eco_ring_id.tcl
eco_ring_id u_ring.ring_out_data
