source $::env(NFC_ROOT)/flow/nfc/load.tcl

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
load_corners
estimate_parasitics -placement

# slews held as at global routing, so that long nets are buffered before
# the routes are known
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20

detailed_placement
check_placement -verbose

save_stage
