create_clock -name clk_ln -period 1000 [get_ports clk_ln]

# forwarded clocks
create_generated_clock -name rx_clk_0 -source [get_ports clk_ln] -divide_by 1 [get_ports rx_clk_0]
create_generated_clock -name tx_clk_0 -source [get_ports clk_ln] -divide_by 1 [get_ports tx_clk_0]

set_case_analysis 0 [get_ports scan_mode]
set_load 4 [all_outputs]

# words against the forwarded clocks
set_input_delay -clock rx_clk_0 -max 400 [get_ports rx_data_0]
set_input_delay -clock rx_clk_0 -min 0 [get_ports rx_data_0]
set_output_delay -clock tx_clk_0 -max 450 [get_ports tx_data_0]
set_output_delay -clock tx_clk_0 -min -30 [get_ports tx_data_0]
