# setup and hold at the probe's register, one corner a session: DIR names the
# build folder, CORNER the corner; run inside the flow's environment
source $::env(NFC_ROOT)/flow/scripts/load.tcl
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(DIR)/6_final.odb
read_constraints func
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(DIR)/6_final_$corner.spef
set pin [get_pins {die\[2\].u_queue.slot\[1\].data\[44\]$_DFF_P_/D}]
puts [format "probe %s %s setup %.3f hold %.3f" $::env(DIR) $corner \
    [get_property $pin slack_max] [get_property $pin slack_min]]
report_checks -to $pin -path_delay max -fields {cap slew} -digits 3
