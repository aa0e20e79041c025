set clk_outside [at_mean_arrival clk]

# commands, program data, read data and completions
set north_inputs [get_ports {cmd_valid cmd_data[*] wr_valid wr_data[*] rd_credit cpl_credit}]
set north_outputs [get_ports {cmd_credit_valid cmd_credit_die[*] wr_req_valid wr_req_buffer[*] rd_valid rd_header rd_last rd_data[*] cpl_valid cpl_data[*]}]
set_input_delay {*}$clk_outside -max 4.25 $north_inputs
set_input_delay {*}$clk_outside -min 0.0 $north_inputs
set_output_delay {*}$clk_outside -max 4.25 $north_outputs

# The slice registers that capture these outputs are clocked up to 0.37 ns
# after the partition's own, so the partition holds its outputs for
# 0.4 ns, from the first assembled flat run.
set_output_delay {*}$clk_outside -min -0.4 $north_outputs

# phy
set phy_inputs [get_ports {phy_din_valid phy_din[*] phy_rb_n[*]}]
set phy_outputs [get_ports {phy_ce_n[*] phy_dout_valid phy_dout[*] phy_cle phy_ale phy_wr_n phy_rd_req phy_ddr}]
set_input_delay {*}$clk_outside -max 4.4 $phy_inputs
set_input_delay {*}$clk_outside -min -0.1 $phy_inputs
set_output_delay {*}$clk_outside -max 4.0 $phy_outputs
set_output_delay {*}$clk_outside -min 0.0 $phy_outputs

# scan chains 0 to 2
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_en}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_outside -max 4.25 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4.25 $clk_scan_outputs

# hold as the shift budget asks, in every mode, so that the flow's hold
# repair, which reads the functional constraints, covers it
set_input_delay {*}$clk_outside -min -0.4 $clk_scan_inputs
set_output_delay {*}$clk_outside -min -0.4 $clk_scan_outputs
