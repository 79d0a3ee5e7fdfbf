# CROSSING BOUND
# Every crossing and the reset release are bounded by one period of clk, the
# faster clock, so the data that a toggle qualifies settles before the toggle
# has passed its two-stage synchronizer.
set crossing_bound [get_property [get_clocks clk] period]

# CLK TO RING_CLK
# The acknowledge toggle and the read data are held until the ring side has
# seen the toggle through its synchronizer, so only the skew between them
# matters and no hold check applies.
set_max_delay -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RING_CLK TO CLK
# The request and its toggle are held until the core acknowledges it, so the
# same bound applies and no hold check.
set_max_delay -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESET
# rst_n asserts asynchronously and is released through a synchronizer in each
# domain, or straight at every flop in test_mode, so its release is bounded
# like a crossing and has no hold check.
set_max_delay -from [get_ports rst_n] -ignore_clock_latency $crossing_bound
set_false_path -hold -from [get_ports rst_n]
