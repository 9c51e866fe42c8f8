# Release 1.2: the receive and transmit words in shift mode, read after shift.sdc
# While scan_mode is 1 every forwarded clock is held low (interface specification, section
# Word interface timing; the testbench checks rx_clk_0 to rx_clk_7 and tx_clk_0 to tx_clk_7 at
# every scan_clk edge in shift mode). The SerDes launches receive words on rx_clk_N and
# samples transmit words on tx_clk_N, so while shifting no receive word changes and no
# transmit word is sampled: neither has a hold to keep at its pins. Each is held only to half
# the shift period, as every other port is, with the minimum delay equal to the maximum, so
# hold at the pins asks nothing. shift.sdc held both to the reference register's edge, which
# cost release 1.2's layout some 740 hold buffers on the lanes' receive inputs and 2,900 on the
# transmit words, and 60 to 90 ps of the transmit words' functional setup budget to tx_clk_N.
source /opt/signoff/sdc.tcl
set word_shift_clock [at_mean_arrival scan_clk]
set_input_delay {*}$word_shift_clock -max 5000 [get_ports rx_data_*]
set_input_delay {*}$word_shift_clock -min 5000 [get_ports rx_data_*]
set_output_delay {*}$word_shift_clock -max 5000 [get_ports tx_data_*]
set_output_delay {*}$word_shift_clock -min 5000 [get_ports tx_data_*]
