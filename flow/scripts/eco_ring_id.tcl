# ID byte 0 goes out at position 2 of a read of address 00h: bit 0 clears and
# bit 1 sets
proc eco_ring_id {data} {
    foreach bit {0 1 2 3 4 5 6} {
        set address($bit) [eco_true_q "u_ring.address\[$bit\]"]
    }
    foreach bit {0 1 2} {
        set position($bit) [eco_true_q "u_ring.position\[$bit\]"]
    }
    set selected [eco_true_q u_ring.selected]
    set write [eco_true_q u_ring.write]
    set anchor [eco_register "$data\[0\]"]
    set any01 [eco_gate or2 $anchor eco_id_any01 [list A $address(0) B $address(1)]]
    set any23 [eco_gate or2 $anchor eco_id_any23 [list A $address(2) B $address(3)]]
    set any45 [eco_gate or2 $anchor eco_id_any45 [list A $address(4) B $address(5)]]
    set any6p [eco_gate or2 $anchor eco_id_any6p [list A $address(6) B $position(0)]]
    set none03 [eco_gate nor2 $anchor eco_id_none03 [list A $any01 B $any23]]
    set none4p [eco_gate nor2 $anchor eco_id_none4p [list A $any45 B $any6p]]
    set zero [eco_gate and2 $anchor eco_id_zero [list A $none03 B $none4p]]
    set taken [eco_gate and2 $anchor eco_id_taken [list A $position(1) B $selected]]
    set not_read [eco_gate nand2 $anchor eco_id_not_read [list A $zero B $taken]]
    set late [eco_gate or2 $anchor eco_id_late [list A $position(2) B $write]]
    set revision [eco_gate nor2 $anchor eco_id_revision [list A $not_read B $late]]

    set bit0 [[eco_register "$data\[0\]"] findITerm D]
    set bit1 [[eco_register "$data\[1\]"] findITerm D]
    eco_rewire $bit0 [eco_gate mux2 $anchor eco_id_bit0 [list A0 [$bit0 getNet] S $revision]]
    eco_rewire $bit1 [eco_gate or2 $anchor eco_id_bit1 [list A [$bit1 getNet] B $revision]]
}
