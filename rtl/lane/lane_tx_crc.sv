module lane_tx_crc
  import link_pkg::*;
(
  input  logic         clk_fr,
  input  logic         rst_fr_n,
  input  logic [127:0] tx_frame,
  input  logic         tx_last,
  output logic [127:0] checked_frame
);

  // crc over words 6 and 7[31:0] of a group
  function automatic logic [31:0] group_update(input logic [31:0] crc, input logic [95:0] data);
    return crc32_update32(crc32_update64(crc, data[63:0]), data[95:64]);
  endfunction

  // columns over {data, crc}, so that each crc bit is one parity tree
  function automatic logic [31:0][159:0] frame_masks();
    logic [31:0][159:0] masks;
    logic [159:0]       unit;
    logic [31:0]        column;
    for (int b = 0; b < 160; b++) begin
      unit = 160'h1 << b;
      column = crc32_update128(unit[31:0], unit[159:32]);
      for (int r = 0; r < 32; r++) begin
        masks[r][b] = column[r];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][127:0] group_masks();
    logic [31:0][127:0] masks;
    logic [127:0]       unit;
    logic [31:0]        column;
    for (int b = 0; b < 128; b++) begin
      unit = 128'h1 << b;
      column = group_update(unit[31:0], unit[127:32]);
      for (int r = 0; r < 32; r++) begin
        masks[r][b] = column[r];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][159:0] FRAME_MASKS = frame_masks();
  localparam logic [31:0][127:0] GROUP_MASKS = group_masks();

  // input register
  logic [127:0] frame_in;
  logic         last_in;
  logic         in_valid;

  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      frame_in <= '0;
      last_in  <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      frame_in <= tx_frame;
      last_in  <= tx_last;
      in_valid <= 1'b1;
    end
  end

  // group crc
  logic [31:0] crc;
  logic [31:0] frame_crc;
  logic [31:0] group_crc;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      frame_crc[r] = ^({frame_in, crc} & FRAME_MASKS[r]);
      group_crc[r] = ^({frame_in[95:0], crc} & GROUP_MASKS[r]);
    end
  end

  // The reset value of the input register is no frame, so it starts no group.
  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n || !in_valid || last_in) begin
      crc <= CRC_PRESET;
    end else begin
      crc <= frame_crc;
    end
  end

  // control word field
  assign checked_frame = last_in ? {crc32_field(group_crc), frame_in[95:0]} : frame_in;

endmodule
