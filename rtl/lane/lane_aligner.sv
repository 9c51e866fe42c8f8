module lane_aligner (
  input  logic        clk_ln,
  input  logic        rst_ln_n,
  input  logic [63:0] rx_data,
  input  logic        marker_seen,
  output logic [63:0] aligned,
  output logic        lock
);

  localparam int unsigned SEARCH_WORDS = 80;

  // The marker flag follows a slip by three cycles, so the first three flags after
  // a slip come from the old offset or a mixed word and are ignored.
  localparam int unsigned SETTLE_WORDS = 3;

  logic [63:0]  raw_word;
  logic [62:0]  raw_previous;
  logic [126:0] window;
  logic [5:0]   offset;
  logic [6:0]   word_count;

  // input register
  always_ff @(posedge clk_ln) begin
    raw_word     <= rx_data;
    raw_previous <= raw_word[63:1];
  end

  // barrel shifter
  assign window = {raw_word, raw_previous};

  always_ff @(posedge clk_ln) begin
    aligned <= window[{1'b0, offset} +: 64];
  end

  // offset search
  always_ff @(posedge clk_ln) begin
    if (!rst_ln_n) begin
      offset     <= '0;
      word_count <= '0;
      lock       <= 1'b0;
    end else if (!lock) begin
      if (marker_seen && word_count >= 7'(SETTLE_WORDS)) begin
        lock <= 1'b1;
      end else if (word_count == 7'(SEARCH_WORDS - 1)) begin
        offset     <= offset + 6'd1;
        word_count <= '0;
      end else begin
        word_count <= word_count + 7'd1;
      end
    end
  end

endmodule
