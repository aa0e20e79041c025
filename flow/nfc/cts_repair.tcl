source $::env(NFC_ROOT)/flow/nfc/load.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
load_corners
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20

detailed_placement
check_placement -verbose

save_stage
