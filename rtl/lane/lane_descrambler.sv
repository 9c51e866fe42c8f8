module lane_descrambler
  import link_pkg::*;
(
  input  logic        clk_ln,
  input  logic [63:0] scrambled,
  output logic [63:0] plain,
  output logic [63:0] word,
  output logic        marker
);

  logic [57:0]  history;
  logic [121:0] stream;

  // x^58 + x^39 + 1, bit 0 first
  assign stream = {scrambled, history};

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      plain[n] = stream[58 + n] ^ stream[19 + n] ^ stream[n];
    end
  end

  always_ff @(posedge clk_ln) begin
    history <= scrambled[63:6];
    word    <= plain;
    marker  <= plain == MARKER;
  end

endmodule
