# CLK AND REG_CLK
# The register port crosses by a four-phase handshake. Each request and
# acknowledge level passes a two-flop synchronizer, and the address, write
# data and read data are held stable in their registers while the level
# crosses, so the paths need only a bound on their spread, not a common edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks have no phase relation, so hold between them is meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Each reset pin asserts asynchronously at the reset pins of its domain's
# synchronizer (and of the whole domain in scan mode), so it has no clock and
# keeps only a bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Assertion is asynchronous and release passes the synchronizer, so the pin
# has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
