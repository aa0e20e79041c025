# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set clock_ports [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# clock ports get the same driver, except while the partition's timing view
# is written, because a driving cell on a clock port is counted into every
# arc of that view
if {![info exists ::nfc_timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
}

# a port drives the neighbouring block: its input pin and some wire
set_load 0.05 [all_outputs]

source /opt/signoff/sdc.tcl
