module clock_enable (
  input  logic clk_in,
  input  logic enable,
  output logic clk_out
);

  AND2x4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .B (enable),
    .Y (clk_out)
  );

endmodule
