create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan muxes and reset bypasses held in their functional state; the flow
# sets nfc_scan_free to time shift paths at the functional period too
if {![info exists ::nfc_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] clk.sdc]
source [file join [file dirname [info script]] ring_clk.sdc]
source [file join [file dirname [info script]] crossings.sdc]
