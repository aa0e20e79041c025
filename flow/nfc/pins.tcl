set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set layer $::env(PIN_LAYER)
set pitch 4.8
set gap 19.2
set north [expr {double([$die yMax]) / $dbu - 0.6}]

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

proc sram_edge {master_name side} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            return [expr {double($side eq "east" ? [$box xMax] : [$box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
}

# north edge, west end: descriptors and the ring, east of the descriptor SRAM
set x [expr {ceil(([sram_edge RM_IHPSG13_1P_256x64_c2_bm_bist east] + $gap) / 0.48) * 0.48}]
set x [expr {[place_row {desc_valid desc_ready desc_data} $x $north $pitch $layer] + $gap}]
place_row {ring_in_valid ring_in_data ring_out_valid ring_out_data} $x $north $pitch $layer

# north edge, east end: completions, west of the completion SRAM
set cpl {cpl_valid cpl_ready cpl_data}
set x [expr {floor(([sram_edge RM_IHPSG13_1P_256x32_c2_bm_bist west] - $gap - [row_length $cpl $pitch]) / 0.48) * 0.48}]
place_row $cpl $x $north $pitch $layer

# north edge, centre: the AXI4 master in the buffer manager's order, write
# channels west of the clocks and read channels east
set centre [expr {round(double([$die xMax] + [$die xMin]) / 2 / $dbu / 0.48) * 0.48}]
set centre_group {scan_en scan_mode scan_in scan_out rst_n clk ring_clk ring_rst_n}
set x [expr {$centre - [row_length {scan_en scan_mode scan_in scan_out rst_n} $pitch]}]
set x [expr {[place_row $centre_group $x $north $pitch $layer] + $gap}]
place_row {
    m_axi_arvalid m_axi_arready m_axi_arid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arcache m_axi_arprot
    m_axi_rvalid m_axi_rready m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast
} $x $north $pitch $layer
set write {
    m_axi_awvalid m_axi_awready m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awcache m_axi_awprot
    m_axi_wvalid m_axi_wready m_axi_wdata m_axi_wstrb m_axi_wlast
    m_axi_bvalid m_axi_bready m_axi_bid m_axi_bresp
}
set x [expr {$centre - [row_length {scan_en scan_mode scan_in scan_out rst_n} $pitch] - $gap - [row_length $write $pitch]}]
place_row $write $x $north $pitch $layer

# south edge: each channel's PHY pins right under the partition's own
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nfc_channel"} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> channel
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match phy_* $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {round(double([$box xMin] + [$box xMax]) / 2 / $dbu / 0.48) * 0.48}]
        set port [string map [list phy_ phy${channel}_] $pin]
        place_pin -pin_name $port -layer $layer -location [list $x 0.6] -pin_size {0.28 1.2} -force_to_die_boundary
    }
}
