source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven

source $::env(NFC_ROOT)/flow/scripts/spares.tcl
source $::env(NFC_ROOT)/flow/scripts/scan_stitch.tcl

# a buffer at every port, then slew, capacitance and fanout repair
estimate_parasitics -placement
buffer_ports
set ports_script $::env(NFC_ROOT)/flow/$::env(LEVEL)/ports.tcl
if {[file exists $ports_script]} {
    source $ports_script
}
repair_design

# every endpoint constrained, now that the chains reach scan_out and the
# clock nets are buffered, since an unbuffered clock net lists every register
# behind a clock gate
utl::teeStringBegin
check_setup -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [utl::teeStringEnd]]
utl::redirectStringBegin
report_checks -path_delay max -unconstrained -path_group unconstrained \
    -group_path_count 1000 -endpoint_path_count 1 -format end
set unconstrained [utl::redirectStringEnd]

# register clock pins reached from the clock source and an output pin of a
# hardened block that drives nothing are listed too, though no path ends
# there. They are named in the log and not held against the stage.
set block [ord::get_db_block]
set endpoints {}
foreach {line name} [regexp -all -inline -line {^(\S+) \(\S+\)\s+INF} $unconstrained] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [sta::is_clock $pin]} {
        continue
    }
    lassign [split $name /] instance pin
    set inst [$block findInst $instance]
    if {$pin ne "" && $inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            puts "unconstrained: $name drives nothing"
            continue
        }
    }
    lappend endpoints $name
}
if {[llength $endpoints]} {
    append problems "\nunconstrained endpoints:\n$unconstrained"
}
if {[string trim $problems] ne ""} {
    error "timing setup is incomplete:\n$problems"
}

# setup repair
repair_timing -setup -repair_tns 100 -max_passes 200

save_stage
