# shift clock
# With scan_mode high the three multiplexers at the clock root pass scan_clk to every tree.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_mode high selects scan_clk at all three clock multiplexers
set_case_analysis 1 [get_ports scan_mode]

# The multiplexers hold clk_ln out of every tree while shifting, so the port is held still
# and needs no budget.
set_case_analysis 0 [get_ports clk_ln]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have a typical view only, so their own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# scan and reset ports, north edge, at half the shift period
set_input_delay {*}$shift_clock -max 5000 [get_ports {scan_in* scan_en rst_ln_n rst_fr_n rst_q_n}]
set_input_delay {*}$shift_clock -min 0 [get_ports {scan_in* scan_en rst_ln_n rst_fr_n rst_q_n}]
set_output_delay {*}$shift_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

# receive and transmit words, held to the same half period while shifting
set_input_delay {*}$shift_clock -max 5000 [get_ports rx_data_*]
set_input_delay {*}$shift_clock -min 0 [get_ports rx_data_*]
set_output_delay {*}$shift_clock -max 5000 [get_ports tx_data_*]
set_output_delay {*}$shift_clock -min 0 [get_ports tx_data_*]
