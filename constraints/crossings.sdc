# register access handshake and resets between the domains
# the AHB request, its held address and data, the acknowledge, the read data,
# the interrupt and each domain's reset reach the other domain only through
# synchronisers or under the four-phase handshake. Their delay is bounded by
# one core period so that a level is stable before the far side samples it.
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# the clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
