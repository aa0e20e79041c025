set ring_outside [at_mean_arrival ring_clk]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains 6 and 7
set_input_delay {*}$ring_outside -max 4.25 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$ring_outside -max 4.25 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[6] scan_out[7]}]
