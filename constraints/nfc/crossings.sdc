# ring registers reach clk only as sync_bus held data, loaded on the rising
# edge of a request that passes sync_2ff, so one clk period keeps the data
# settled before the request can arrive and hold has no meaning here
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the acknowledge of that request returns through sync_2ff on ring_clk, and
# one clk period bounds it well inside a ring_clk cycle
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# raw resets assert asynchronously and are released through reset_sync, so
# the assertion path is bounded to one clk period and has no hold check
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# In scan mode the raw resets run on through the partitions' reset pins to
# every register of a partition, and that period is split: 2.0 ns from the
# top's ports to the pins, and the rest from the pins on, which the
# partition's own constraints bound. The top times its share at the pins. A
# path delay alone ends there on the setup time that the partition's view
# gives each reset pin, which is the partition's share again, so each pin takes
# an output delay of zero, which replaces that setup time as the end of the
# path, and the bound written from the ports to the pins then applies to the
# arrival. In a flat netlist the pins are hierarchical, no path ends there, and
# the bound from the ports times the whole path.
set_output_delay 0.0 -clock clk [get_pins {u_chan*/rst_n}]
set_output_delay 0.0 -clock ring_clk [get_pins {u_chan*/ring_rst_n}]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_chan*/rst_n u_chan*/ring_rst_n}]
