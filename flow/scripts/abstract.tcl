source $::env(NFC_ROOT)/flow/scripts/load.tcl

# one corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top
set corner $::env(ABSTRACT_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(STAGE_DIR)/$::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::nfc_timing_view 1
read_constraints func
estimate_parasitics -placement

set folder $::env(STAGE_DIR)/abstract
file mkdir $folder
write_timing_model -library_name $::env(LEVEL)_$corner $folder/$::env(LEVEL)_$corner.lib

# the pins and obstructions of the floorplan, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$::env(LEVEL).lef
}
