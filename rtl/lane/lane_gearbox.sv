module lane_gearbox (
  input  logic         clk_ln,
  input  logic         clk_fr,
  input  logic [127:0] scrambled,
  output logic [63:0]  tx_data
);

  // clk_fr phase
  logic frame_toggle;
  logic toggle_sample;
  logic second_half;

  // written as a branch so that an unknown start resolves in four-state simulation
  always_ff @(posedge clk_fr) begin
    if (frame_toggle == 1'b1) begin
      frame_toggle <= 1'b0;
    end else begin
      frame_toggle <= 1'b1;
    end
  end

  // The toggle and its clk_ln sample differ only before an odd clk_ln edge,
  // so second_half is set in the cycle that ends on a clk_fr edge.
  always_ff @(posedge clk_ln) begin
    toggle_sample <= frame_toggle;
    second_half   <= frame_toggle ^ toggle_sample;
  end

  // output register
  always_ff @(posedge clk_ln) begin
    tx_data <= second_half ? scrambled[127:64] : scrambled[63:0];
  end

endmodule
