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

# scan ports in shift: the chains join across the die, which takes up to
# 5.8 ns outside the partition in the first assembled flat run
set scan_inputs {scan_in[0] scan_in[1] scan_in[2]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2]}
set_input_delay {*}[at_mean_arrival clk] -max 6.0 [get_ports $scan_inputs]
set_input_delay {*}[at_mean_arrival clk] -min -0.4 [get_ports $scan_inputs]
set_output_delay {*}[at_mean_arrival clk] -max 6.0 [get_ports $scan_outputs]
set_output_delay {*}[at_mean_arrival clk] -min -0.4 [get_ports $scan_outputs]
set_input_delay {*}[at_mean_arrival ring_clk] -max 6.0 [get_ports {scan_in[3]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min -0.4 [get_ports {scan_in[3]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 6.0 [get_ports {scan_out[3]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min -0.4 [get_ports {scan_out[3]}]
