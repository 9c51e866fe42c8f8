# shift clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk_ln clk_fr}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_ln clk_fr}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# every port at half the shift period
set_input_delay {*}$shift_clock -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift_clock -max 5000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
