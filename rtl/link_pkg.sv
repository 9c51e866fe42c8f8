package link_pkg;

  // link constants
  localparam logic [63:0] MARKER = 64'h4B65_A7C3_1E9D_F082;
  localparam logic [15:0] UP_SYNC = 16'h5AC3;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;

  // serial crc-32, msb first, data bit 0 fed first
  function automatic logic [31:0] crc32_feed(input logic [31:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[31] ^ bit_in;
    return {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
  endfunction

  function automatic logic [31:0] crc32_update128(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 128; i++) begin
      state = crc32_feed(state, data[i]);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_update64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++) begin
      state = crc32_feed(state, data[i]);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_update32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 32; i++) begin
      state = crc32_feed(state, data[i]);
    end
    return state;
  endfunction

  // advance the register over zero bits
  function automatic logic [31:0] crc32_advance(input logic [31:0] crc, input int unsigned zero_bits);
    logic [31:0] state;
    state = crc;
    for (int unsigned i = 0; i < zero_bits; i++) begin
      state = crc32_feed(state, 1'b0);
    end
    return state;
  endfunction

  // crc register bit 31 goes to field bit 0
  function automatic logic [31:0] crc32_field(input logic [31:0] crc);
    logic [31:0] field;
    for (int i = 0; i < 32; i++) begin
      field[i] = crc[31 - i];
    end
    return field;
  endfunction

endpackage
