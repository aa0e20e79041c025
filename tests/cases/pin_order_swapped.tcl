# two neighbouring bits of the command bus traded, each on the other's track
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach name {cmd_data[0] cmd_data[1]} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend centres [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
place_pin -pin_name {cmd_data[0]} -layer Metal4 -location [lindex $centres 1] -pin_size {0.28 1.2} -force_to_die_boundary
place_pin -pin_name {cmd_data[1]} -layer Metal4 -location [lindex $centres 0] -pin_size {0.28 1.2} -force_to_die_boundary
write_db $::env(OUT)
