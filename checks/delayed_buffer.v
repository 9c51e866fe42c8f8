`timescale 1ns/1ps

// Stands in for a clock buffer of the netlist that the RTL gives a simulation delay, so that
// the divided clocks and the clk_ln trunk switch in one time step there as in the RTL.
module delayed_buffer #(
  parameter int DELAY_PS = 0
) (
  input  A,
  output Y
);

  assign #(DELAY_PS * 1ps) Y = A;

endmodule
