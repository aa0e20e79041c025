source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
