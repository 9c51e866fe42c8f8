module lane_rx_crc
  import link_pkg::*;
(
  input  logic        clk_ln,
  input  logic [63:0] word_in,
  output logic [31:0] crc_word0,
  output logic [31:0] crc_word1
);

  // The zero-preset crc is linear, so the entry crc is the sum of the shares
  // of its two words, each computed with the other word zero.
  function automatic logic [31:0][63:0] share_masks(input bit second);
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    for (int b = 0; b < 64; b++) begin
      if (second) begin
        column = crc32_update128(32'h0, {64'h1 << b, 64'h0});
      end else begin
        column = crc32_update128(32'h0, {64'h0, 64'h1 << b});
      end
      for (int r = 0; r < 32; r++) begin
        masks[r][b] = column[r];
      end
    end
    return masks;
  endfunction

  // one parity tree per crc bit
  localparam logic [31:0][63:0] WORD0_MASKS = share_masks(1'b0);
  localparam logic [31:0][63:0] WORD1_MASKS = share_masks(1'b1);

  always_ff @(posedge clk_ln) begin
    for (int r = 0; r < 32; r++) begin
      crc_word0[r] <= ^(word_in & WORD0_MASKS[r]);
      crc_word1[r] <= ^(word_in & WORD1_MASKS[r]);
    end
  end

endmodule
