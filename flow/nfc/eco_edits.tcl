# revision 02h of the top in spare gates: ID reads 4E43_0002h
source $::env(NFC_ROOT)/flow/scripts/eco_spares.tcl

# Cluster 29 sits among the dispatcher's credit logic, whose worst path has
# almost no setup margin. A ring net routed to it coupled 1.3 fF onto that
# path and cost it 7 ps, so its gates are not taken.
set ::eco_avoid {}
foreach kind {a21oi and2_0 and2_1 buf delay flop inv_0 inv_1 mux2 nand2 nor2 o21ai or2_0 or2_1} {
    lappend ::eco_avoid spare_29_$kind
}
source $::env(NFC_ROOT)/flow/scripts/eco_ring_id.tcl
eco_ring_id u_ring.chan_out_data
