# usage: TOP=nfc_channel NETLISTS="a.v b.v" OUT=dir openroad -no_init -exit tests/scan_flush/trace.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set top $::env(TOP)
set out $::env(OUT)

# only the netlist's connections are read, no timing
suppress_message ORD 2011

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram_lef/$sram.lef
}

# the partition's netlist first, so that the top links it in place
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# cells that pass the chain on unchanged or inverted
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $name]} {
        return inverter
    }
    return ""
}

# the scan data pins and scan_out ports that a net reaches through repeaters,
# each as {kind object inverted}
proc chain_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend found [list flop $inst $inverted]
            continue
        }
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
                lappend found {*}[chain_loads [$output getNet] $flip]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend found [list port $index $inverted]
        }
    }
    return $found
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    fail "$top has no scan_in port"
}

# follow each chain from its scan_in port
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    set length 0
    set end ""
    set clocks {}
    while {$net ne "NULL"} {
        set loads [chain_loads $net $inverted]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : "scan_out\[[lindex $load 1]\]"}
            }]
            fail "chain $chain forks or stops after $length flops at net [$net getName] (next: [join $names {, }])"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            fail "chain $chain loops at [$object getName]"
            break
        }
        dict set on_chain [$object getName] $chain
        incr length
        set net [[$object findITerm Q] getNet]
    }
    if {$end eq ""} {
        continue
    }
    if {$end != $chain} {
        fail "chain from scan_in\[$chain\] ends at scan_out\[$end\]"
        continue
    }
    puts [format "ok   chain %d traced: %d flops%s" $chain $length [expr {$inverted ? ", inverted" : ""}]]
    lappend chains [list $chain $length $inverted]
}

# full scan: every scan flop on some chain
set flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] of $flops scan flops on no chain, first [lindex $off_chain 0]"
} else {
    puts "ok   all $flops scan flops on the $chain_count chains"
}

# the design's instance and the chains' lengths for the bench
set longest 0
set lengths {}
set inversions {}
foreach entry $chains {
    lassign $entry chain length inverted
    set longest [expr {max($longest, $length)}]
}
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
    set entry [lsearch -inline -index 0 $chains $chain]
    lappend lengths [format "32'd%d" [expr {[llength $entry] ? [lindex $entry 1] : 0}]]
    lappend inversions [expr {[llength $entry] ? [lindex $entry 2] : 0}]
}

set stream [open $out/chains.vh w]
puts $stream "localparam CHAINS = $chain_count;"
puts $stream "localparam LONGEST = $longest;"
puts $stream "localparam \[32*CHAINS-1:0\] LENGTHS = {[join $lengths {, }]};"
puts $stream "localparam \[CHAINS-1:0\] INVERTED = [llength $inversions]'b[join $inversions {}];"
close $stream

set stream [open $out/design.vh w]
set held {clk clk ring_clk ring_clk rst_n 1'b1 ring_rst_n 1'b1 scan_en 1'b1 scan_mode 1'b1 scan_in scan_in scan_out scan_out}
set connections {}
set ports [dict create]
set widths [dict create]
foreach bterm [$block getBTerms] {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index
    dict set ports $base [$bterm getIoType]
    set width [expr {$index eq "" ? 1 : $index + 1}]
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
        dict set widths $base $width
    }
}
foreach base [lsort [dict keys $ports]] {
    if {[dict exists $held $base]} {
        lappend connections "    .$base ([dict get $held $base])"
    } elseif {[dict get $ports $base] eq "INPUT"} {
        lappend connections "    .$base ([dict get $widths $base]'b0)"
    } else {
        lappend connections "    .$base ()"
    }
}
puts $stream "$top dut (\n[join $connections ",\n"]\n);"
close $stream

exit [expr {$failures > 0}]
