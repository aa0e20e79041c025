source $::env(NFC_ROOT)/flow/scripts/load.tcl

# the top's later stages time and repair hold at all three corners, because
# the SRAM inputs bind at slow and the rest at fast
proc load_corners {} {
    define_corners slow typ fast
    foreach corner {slow typ fast} {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(STAGE_DIR)/$::env(STAGE_IN)
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_constraints func

    # The flow times shift paths at the functional period, where scan_en,
    # with its tree across the die behind a budget of 4.25 ns, would draw
    # setup repair that shift at 40 ns never needs. Sign-off and the flat
    # run time its setup in shift mode, at 40 ns.
    set_false_path -setup -from [get_ports scan_en]
}

# A net named like an instance, as the clock trunk's nets are named after
# the buffers that drive them, makes SPEF readers take the net's nodes for
# that instance's pins (STA-1652), and the net loses its parasitics. Such
# nets are renamed once routed, ahead of every extraction.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}

# The database holds the partition as its abstract stood at synthesis, before
# its routing. Its pins take the antenna figures of the routed views, so that
# the top's antenna repair sees the gates and diodes behind them.
proc read_partition_antenna {} {
    set lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */views/nfc_channel.lef]
    if {$lef eq ""} {
        error "no routed view of nfc_channel among $::env(ADDITIONAL_LEFS)"
    }
    set master [[ord::get_db] findMaster nfc_channel]
    set tech [[ord::get_db] getTech]
    set stream [open $lef]
    set pin ""
    set figures 0
    foreach line [split [read $stream] \n] {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            set mterm [$master findMTerm [string map {\\ ""} $pin]]
        } elseif {[regexp {^\s*ANTENNAGATEAREA (\S+) LAYER (\S+) ;} $line -> area layer]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $area [$tech findLayer $layer]
            incr figures
        } elseif {[regexp {^\s*ANTENNADIFFAREA (\S+) LAYER (\S+) ;} $line -> area layer]} {
            $mterm addDiffAreaEntry $area [$tech findLayer $layer]
            incr figures
        }
    }
    close $stream
    if {!$figures} {
        error "$lef gives no antenna figures"
    }
    return $figures
}
