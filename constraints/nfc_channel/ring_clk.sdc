set ring_outside [at_mean_arrival ring_clk]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chain 3
set_input_delay {*}$ring_outside -max 4.25 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min -0.4 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 4.25 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min -0.4 [get_ports {scan_out[3]}]
