module forwarded (clk_ln, scan_mode, rx_data_0, rx_clk_0, tx_data_0, tx_clk_0);
  input clk_ln;
  input scan_mode;
  input rx_data_0;
  output rx_clk_0;
  output tx_data_0;
  output tx_clk_0;
  wire clk_ln_tree;
  wire forward_enable;
  wire rx_word_n;
  wire tx_word_n;

  BUFx4_ASAP7_75t_R u_root (.A(clk_ln), .Y(clk_ln_tree));
  INVx1_ASAP7_75t_R u_enable (.A(scan_mode), .Y(forward_enable));
  AND2x4_ASAP7_75t_R u_forward_rx_0 (.A(clk_ln_tree), .B(forward_enable), .Y(rx_clk_0));
  AND2x4_ASAP7_75t_R u_forward_tx_0 (.A(clk_ln_tree), .B(forward_enable), .Y(tx_clk_0));
  DFFHQNx1_ASAP7_75t_R u_rx_word (.CLK(clk_ln_tree), .D(rx_data_0), .QN(rx_word_n));
  DFFHQNx1_ASAP7_75t_R u_tx_word (.CLK(clk_ln_tree), .D(rx_word_n), .QN(tx_word_n));
  BUFx2_ASAP7_75t_R u_tx_out (.A(tx_word_n), .Y(tx_data_0));
endmodule
