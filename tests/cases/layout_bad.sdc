create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name ring_clk -period 50 [get_ports ring_clk]
set_propagated_clock [all_clocks]
