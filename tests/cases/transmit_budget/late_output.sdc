# the functional constraints with 10 ps left for the transmit words
source constraints/link_bank/func.sdc
set_output_delay -clock clk_ln -max 990 [get_ports tx_data_*]
