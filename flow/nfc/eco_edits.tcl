# revision 02h of the top in spare gates: ID reads 4E43_0002h
source $::env(NFC_ROOT)/flow/scripts/eco_spares.tcl
source $::env(NFC_ROOT)/flow/scripts/eco_ring_id.tcl
eco_ring_id u_ring.chan_out_data
