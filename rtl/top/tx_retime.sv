module tx_retime (
  input  logic            clk_ln,
  input  logic [7:0][63:0] lane_tx_data,
  output logic [7:0][63:0] tx_data
);

  always_ff @(posedge clk_ln) begin
    tx_data <= lane_tx_data;
  end

endmodule
