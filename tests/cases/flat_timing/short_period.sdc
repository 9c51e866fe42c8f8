# clk_ln at 800 ps instead of 1000 ps, read after the functional constraints
create_clock -name clk_ln -period 800 [get_ports clk_ln]
