# deliberate bad input: the functional constraints with the core clock 200 ps short
source constraints/flc_top_func.sdc
create_clock -name clk -period 743 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
