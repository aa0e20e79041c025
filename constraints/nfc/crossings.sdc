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
# the assertion path is bounded to one clk period and has no hold check. The
# partitions take the raw resets too: a partition's timing view gives each
# reset pin a setup time of its own share of the period, so this bound holds
# the top's wire to the period less that share. The top's 2.0 ns share is
# checked on the pin arrivals by the final stage (a bound written to the pins
# would still subtract that setup time).
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
