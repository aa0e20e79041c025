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

# scan_en is budgeted against each chain's clock, so a ring_clk register
# judges it from ring_clk and a clk register from clk; launched from the other
# clock it would fall under the one-period bound between the clocks, which
# its 4.25 ns budget after the mean clk arrival cannot meet across the strip
set_input_delay {*}[at_mean_arrival ring_clk] -max 4.25 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -setup -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
