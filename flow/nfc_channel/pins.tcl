set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set layer $::env(PIN_LAYER)
set pitch 4.8
set gap 19.2

# bits of a port, lowest first
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base bit] && $base eq $name} {
            lappend bits [list $bit $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# one pin a track apart from the next, from x going east
proc place_row {ports x y pitch layer} {
    foreach port $ports {
        foreach bit [port_bits $port] {
            place_pin -pin_name $bit -layer $layer -location [list $x $y] -pin_size {0.28 1.2} -force_to_die_boundary
            set x [expr {$x + $pitch}]
        }
    }
    return $x
}

proc row_length {ports pitch} {
    set count 0
    foreach port $ports {
        incr count [llength [port_bits $port]]
    }
    return [expr {$count * $pitch}]
}

# north edge, west to east: test, ring, completions and commands, then the
# clocks and resets at the centre, then read data and program data
set west_groups {
    {scan_en scan_mode scan_in scan_out}
    {ring_in_valid ring_in_data ring_out_valid ring_out_data}
    {cpl_valid cpl_data cpl_credit}
    {cmd_valid cmd_data cmd_credit_valid cmd_credit_die}
}
set centre_group {rst_n clk ring_clk ring_rst_n}
set east_groups {
    {rd_valid rd_header rd_last rd_data rd_credit}
    {wr_req_valid wr_req_buffer wr_valid wr_data}
}

set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
set x [expr {$centre - $pitch * 1.0}]
set north [expr {$die_height - 0.6}]
place_row $centre_group $x $north $pitch $layer

set x [expr {$centre + 3 * $pitch + $gap}]
foreach group $east_groups {
    set x [expr {[place_row $group $x $north $pitch $layer] + $gap}]
}

set x [expr {$centre - 2 * $pitch - $gap}]
foreach group $west_groups {
    set x [expr {$x - [row_length $group $pitch]}]
    place_row $group [expr {$x + $pitch}] $north $pitch $layer
    set x [expr {$x - $gap}]
}

# south edge centre, in the gap between the page buffers
set phy {
    phy_ce_n phy_dout_valid phy_dout phy_cle phy_ale phy_wr_n phy_rd_req phy_ddr
    phy_din_valid phy_din phy_rb_n
}
set phy_pitch 2.4
set x [expr {$centre - round([row_length $phy $phy_pitch] / 2 / 0.48) * 0.48}]
place_row $phy $x 0.6 $phy_pitch $layer
