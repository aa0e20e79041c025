create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift: resets come from the pins. scan_en stays a timed input under its
# port budget, so that its tree and the change from shift to capture are
# timed, with both the scan and the functional inputs of each flop
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] clk.sdc]
source [file join [file dirname [info script]] ring_clk.sdc]
source [file join [file dirname [info script]] crossings.sdc]
