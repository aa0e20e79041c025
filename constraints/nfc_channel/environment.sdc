# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads. The partition's timing view is written with no driving
# cell, because write_timing_model counts one into every arc of the view and
# the top drives each pin with its own cells.
if {![info exists ::nfc_timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# a port drives up to 250 um of the top's wire to the register above it
set_load 0.05 [all_outputs]

source /opt/signoff/sdc.tcl
