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

# scan_en keeps its clk budget and is held for many shift cycles around the
# change to capture, with both clocks at 40 ns, so its paths into ring_clk
# registers are bounded by one shift period rather than the clk period that
# bounds the functional crossings, which its budget cannot meet across the
# strip
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
