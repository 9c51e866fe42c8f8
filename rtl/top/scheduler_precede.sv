module scheduler_precede (
  input  logic [15:0] first,
  input  logic [15:0] second,
  output logic        precedes,
  output logic        equal
);

  // Half-range modular order: first precedes second when bit 15 of (first - second) is set.
  // That bit is first[15] ^ second[15] ^ borrow, and the borrow out of bits 14:0 is an
  // unsigned less-than, built here as a tree so the compare stays four merges deep.
  logic [15:0] less;
  logic [15:0] same;
  logic [7:0]  less_2;
  logic [7:0]  same_2;
  logic [3:0]  less_4;
  logic [3:0]  same_4;
  logic [1:0]  less_8;
  logic [1:0]  same_8;
  logic        less_15;

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      less[k] = !first[k] && second[k];
      same[k] = first[k] == second[k];
    end
    less[15] = 1'b0;
    same[15] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      less_2[k] = less[2 * k + 1] || (same[2 * k + 1] && less[2 * k]);
      same_2[k] = same[2 * k + 1] && same[2 * k];
    end
    for (int k = 0; k < 4; k++) begin
      less_4[k] = less_2[2 * k + 1] || (same_2[2 * k + 1] && less_2[2 * k]);
      same_4[k] = same_2[2 * k + 1] && same_2[2 * k];
    end
    for (int k = 0; k < 2; k++) begin
      less_8[k] = less_4[2 * k + 1] || (same_4[2 * k + 1] && less_4[2 * k]);
      same_8[k] = same_4[2 * k + 1] && same_4[2 * k];
    end
    less_15 = less_8[1] || (same_8[1] && less_8[0]);
    precedes = first[15] ^ second[15] ^ less_15;
    equal = same_8[1] && same_8[0] && first[15] == second[15];
  end

endmodule
