module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  logic buffered;

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (buffered)
  );

  // The simulation delay equals that of clock_delay, so that a divided clock and the
  // clk_ln trunk switch in one time step and no crossing races in zero-delay simulation.
  assign #40ps clk_out = buffered;

endmodule
