source $::env(NFC_ROOT)/flow/scripts/load.tcl
source $::env(NFC_ROOT)/flow/nfc/regions.tcl
load_stage

# after scan replacement, which rebuilds every flop and so drops it from
# any group made at the floorplan
plan_regions

save_stage
