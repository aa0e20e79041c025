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
    # setup repair that shift at 40 ns never needs. Sign-off times it in
    # shift mode.
    set_false_path -setup -from [get_ports scan_en]
}
