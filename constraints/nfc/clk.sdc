set clk_outside [at_mean_arrival clk]

# axi4 master, against the buffer manager next to it
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_outside -max 3.4 $axi_inputs
set_input_delay {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max 3.4 $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# descriptors and completions, from the processor across the die
set firmware_inputs [get_ports {desc_valid desc_data[*] cpl_ready}]
set firmware_outputs [get_ports {desc_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$clk_outside -max 4.25 $firmware_inputs
set_input_delay {*}$clk_outside -min 0.0 $firmware_inputs
set_output_delay {*}$clk_outside -max 4.25 $firmware_outputs
set_output_delay {*}$clk_outside -min 0.0 $firmware_outputs

# phy of each channel
set phy_inputs [get_ports -filter "direction == input" phy*]
set phy_outputs [get_ports -filter "direction == output" phy*]
set_input_delay {*}$clk_outside -max 3.8 $phy_inputs
set_input_delay {*}$clk_outside -min 0.0 $phy_inputs
set_output_delay {*}$clk_outside -max 3.8 $phy_outputs
set_output_delay {*}$clk_outside -min 0.0 $phy_outputs

# scan chains 0 to 5
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$clk_outside -max 4.25 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4.25 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
