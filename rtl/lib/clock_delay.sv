module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  localparam int STAGES = 4;

  logic [STAGES:0] chain;

  assign chain[0] = clk_in;

  // four buffers match a divider flop and its clock_buffer at the slow and typical corners
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    BUFx2_ASAP7_75t_R u_cell (
      .A (chain[stage]),
      .Y (chain[stage + 1])
    );
  end

  // same simulation delay as clock_buffer
  assign #40ps clk_out = chain[STAGES];

endmodule
