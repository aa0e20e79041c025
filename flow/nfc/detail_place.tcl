source $::env(NFC_ROOT)/flow/scripts/load.tcl
source $::env(NFC_ROOT)/flow/nfc/regions.tcl
load_stage

# the repair buffers of global placement inside a region join it first
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
