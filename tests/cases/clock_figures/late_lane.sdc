# the clk_ln tree of lane 3 held at 900 ps, read after the functional constraints
set_clock_latency 900 [get_pins u_lane_3/clkbuf_0_clk_ln/Y]
