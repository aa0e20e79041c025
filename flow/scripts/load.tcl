proc load_stage {{scan_free 1} {corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(STAGE_DIR)/$::env(STAGE_IN)
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_constraints func $scan_free
}

# placement times shift paths at the functional period, so scan controls stay
# free there, and a port or cell that the constraints name and the netlist
# lacks stops the stage
proc read_constraints {mode {scan_free 1}} {
    if {$scan_free} {
        set ::nfc_scan_free 1
    }
    utl::teeStringBegin
    read_sdc $::env(NFC_ROOT)/constraints/$::env(LEVEL)/$mode.sdc
    set log [utl::teeStringEnd]
    set missing [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $log]
    if {[llength $missing]} {
        error "constraints name objects that the netlist lacks: [join $missing {; }]"
    }
}

proc save_stage {} {
    write_db $::env(STAGE_DIR)/$::env(STAGE_OUT)
}

proc stage_report {name} {
    file mkdir $::env(STAGE_DIR)/reports
    return $::env(STAGE_DIR)/reports/$name
}

# setup and hold at each corner, in the log and in the stage's reports
proc stage_summary {name corners} {
    set lines {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-5s %-4s WNS %8.3f ns  TNS %9.3f ns" $check $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    set summary [open [stage_report ${name}_summary.rpt] w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}
