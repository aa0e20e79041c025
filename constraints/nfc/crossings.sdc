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

# the partitions take the raw resets and synchronize them themselves; in
# scan mode a reset runs on from their pins to every register, so the top
# keeps 2.0 ns of the clk period and leaves the partitions 6.51 ns. Written
# from the ports too, because an exception from a port outranks one that only
# names the pins, and the 8.51 ns bound would then apply.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_chan*/rst_n u_chan*/ring_rst_n}]
