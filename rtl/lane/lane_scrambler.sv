module lane_scrambler (
  input  logic         clk_fr,
  input  logic         rst_fr_n,
  input  logic         pad,
  input  logic [127:0] frame,
  output logic [127:0] scrambled
);

  // x^58 + x^39 + 1 over two words, bit 0 of word0 first
  function automatic logic [127:0] scramble(input logic [127:0] data, input logic [57:0] history);
    logic [185:0] stream;
    stream = {128'h0, history};
    for (int n = 0; n < 128; n++) begin
      stream[58 + n] = data[n] ^ stream[19 + n] ^ stream[n];
    end
    return stream[185:58];
  endfunction

  // transmit pad
  logic [63:0]  held_word;
  logic [127:0] padded;

  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      held_word <= '0;
    end else begin
      held_word <= frame[127:64];
    end
  end

  assign padded = pad ? {frame[63:0], held_word} : frame;

  // reset leaves an all-ones history
  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      scrambled <= '1;
    end else begin
      scrambled <= scramble(padded, scrambled[127:70]);
    end
  end

endmodule
