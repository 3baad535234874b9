# CORE AND RING CROSSINGS
# clk and ring_clk are asynchronous. Single bits cross through two-flop synchronisers and
# the configuration and status bundles are held until a synchronised toggle qualifies them,
# so a bound of one core period on the skew is all that timing must keep.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between the asynchronous clocks; the bound above stays in force.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, for the same reason as core to ring.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous clocks; the bound above stays in force.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are asserted at any time and released through their own reset
# synchronisers, so only the wire to the reset pins is bounded, at one core period.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Assertion is asynchronous and release is retimed by the synchronisers, so the ports have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
