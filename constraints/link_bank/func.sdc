# clocks
create_clock -name clk_ln -period 1000 [get_ports clk_ln]

# divided clocks, on the buffers behind the divider flops
create_generated_clock -name clk_fr -source [get_ports clk_ln] -divide_by 2 [get_pins -hierarchical *u_buffer_fr*/Y]
create_generated_clock -name clk_q -source [get_ports clk_ln] -divide_by 4 [get_pins -hierarchical *u_buffer_q*/Y]

# forwarded clocks, one for each lane and direction, beside that lane's pins
foreach lane {0 1 2 3 4 5 6 7} {
    create_generated_clock -name rx_clk_$lane -source [get_ports clk_ln] -divide_by 1 [get_ports rx_clk_$lane]
    create_generated_clock -name tx_clk_$lane -source [get_ports clk_ln] -divide_by 1 [get_ports tx_clk_$lane]
}

set_clock_uncertainty -setup 30 [get_clocks clk_ln]
set_clock_uncertainty -setup 60 [get_clocks clk_fr]
set_clock_uncertainty -setup 120 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks {clk_ln clk_fr clk_q}]

# crossings between the clocks carry the larger setup uncertainty of the two
set_clock_uncertainty -setup 60 -from [get_clocks clk_ln] -to [get_clocks clk_fr]
set_clock_uncertainty -setup 60 -from [get_clocks clk_fr] -to [get_clocks clk_ln]
set_clock_uncertainty -setup 120 -from [get_clocks {clk_ln clk_fr}] -to [get_clocks clk_q]
set_clock_uncertainty -setup 120 -from [get_clocks clk_q] -to [get_clocks {clk_ln clk_fr}]
set_clock_uncertainty -hold 10 -from [get_clocks {clk_ln clk_fr clk_q}] -to [get_clocks {clk_ln clk_fr clk_q}]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -hold 10 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -setup 30 -from [get_clocks rx_clk_*] -to [get_clocks clk_ln]
set_clock_uncertainty -hold 10 -from [get_clocks rx_clk_*] -to [get_clocks clk_ln]
set_clock_uncertainty -setup 30 -from [get_clocks clk_ln] -to [get_clocks tx_clk_*]
set_clock_uncertainty -hold 10 -from [get_clocks clk_ln] -to [get_clocks tx_clk_*]

# functional clocks at the multiplexers
# scan_mode is tied low in functional operation, so the multiplexers pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# The multiplexers hold scan_clk out of every tree, so the port is held still and needs no budget.
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have a typical view only, so their own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_ln]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk_ln]

# receive words, west edge
# The SerDes launches each lane's words on that lane's rx_clk, up to 400 ps after the edge
# at the pin.
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock rx_clk_$lane -max 400 [get_ports rx_data_$lane*]
    set_input_delay -clock rx_clk_$lane -min 0 [get_ports rx_data_$lane*]
}

# transmit words, east edge
# The SerDes samples each lane's words on that lane's tx_clk, with 450 ps of setup and 30 ps
# of hold after the edge at the pin.
foreach lane {0 1 2 3 4 5 6 7} {
    set_output_delay -clock tx_clk_$lane -max 450 [get_ports tx_data_$lane*]
    set_output_delay -clock tx_clk_$lane -min -30 [get_ports tx_data_$lane*]
}

# resets, north edge, at half the period
set_input_delay {*}$lane_clock -max 500 [get_ports {rst_ln_n rst_fr_n rst_q_n}]
set_input_delay {*}$lane_clock -min 0 [get_ports {rst_ln_n rst_fr_n rst_q_n}]

# scan ports, static in functional operation
# scan_en is tied low in functional operation, so its fan-out to every scan flop and clock
# gate is timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]
# The chains are loaded and read only while shifting, and their paths cross the top between
# the north edge and the lanes, so the functional budget outside is 300 ps.
set_input_delay {*}$lane_clock -max 300 [get_ports {scan_in* scan_en}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$lane_clock -max 300 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]
