# clocks
# clk_fr is the block's divided clock. Every clk_fr rising edge coincides with a clk_ln
# rising edge, and the two are timed together.
create_clock -name clk_ln -period 1000 [get_ports clk_ln]
create_clock -name clk_fr -period 2000 -waveform {0 1000} [get_ports clk_fr]

set_clock_uncertainty -setup 30 [get_clocks clk_ln]
set_clock_uncertainty -setup 60 [get_clocks clk_fr]
set_clock_uncertainty -hold 10 [get_clocks {clk_ln clk_fr}]

# crossings between the two clocks carry the larger setup uncertainty
set_clock_uncertainty -setup 60 -from [get_clocks clk_ln] -to [get_clocks clk_fr]
set_clock_uncertainty -setup 60 -from [get_clocks clk_fr] -to [get_clocks clk_ln]
set_clock_uncertainty -hold 10 -from [get_clocks clk_ln] -to [get_clocks clk_fr]
set_clock_uncertainty -hold 10 -from [get_clocks clk_fr] -to [get_clocks clk_ln]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_ln clk_fr}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# a buffer of the block and some 15 um of wire at each output
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk_ln]
set frame_clock [at_mean_arrival clk_fr]

# receive words, west edge
# 400 ps at the block's ports, plus the port buffer and the strip between the pins
set_input_delay {*}$lane_clock -max 450 [get_ports rx_data*]
set_input_delay {*}$lane_clock -min 0 [get_ports rx_data*]

# transmit words, east edge
# up to about 300 um of buffered wire to the retiming registers at the east edge of the block
set_output_delay {*}$lane_clock -max 600 [get_ports tx_data*]
set_output_delay {*}$lane_clock -min 0 [get_ports tx_data*]

# frame receiver
# input registers of the frame receiver stand in the spine next to the east edge
set_output_delay {*}$frame_clock -max 1000 [get_ports {rx_frame* rx_crc* rx_valid rx_lock rx_marker rx_phase}]
set_output_delay {*}$frame_clock -min 0 [get_ports {rx_frame* rx_crc* rx_valid rx_lock rx_marker rx_phase}]

# rx_pad and rx_start come from one frame receiver register for all eight lanes and are
# registered at the lane's edge, so the run across the lane column gets half the period
set_input_delay {*}$frame_clock -max 1000 [get_ports {rx_pad rx_start}]
set_input_delay {*}$frame_clock -min 0 [get_ports {rx_pad rx_start}]

# upstream multiplexer
# registered at the lane's edge, so the run from the middle channel gets half the period
set_input_delay {*}$frame_clock -max 1000 [get_ports {tx_frame* tx_last}]
set_input_delay {*}$frame_clock -min 0 [get_ports {tx_frame* tx_last}]

# resets from the staging registers, buffered to eight lanes, at half their period
set_input_delay {*}$lane_clock -max 500 [get_ports rst_ln_n]
set_input_delay {*}$lane_clock -min 0 [get_ports rst_ln_n]
set_input_delay {*}$frame_clock -max 1000 [get_ports rst_fr_n]
set_input_delay {*}$frame_clock -min 0 [get_ports rst_fr_n]

# scan ports, static in functional operation
# scan_en is tied low in functional operation, so its fan-out to every scan flop is timed
# only in shift mode.
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$lane_clock -max 500 [get_ports {scan_in scan_en}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$lane_clock -max 500 [get_ports scan_out]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out]
