module lane (
  input  logic         clk_ln,
  input  logic         clk_fr,
  input  logic         rst_ln_n,
  input  logic         rst_fr_n,
  input  logic [63:0]  rx_data,
  output logic [127:0] rx_frame,
  output logic [31:0]  rx_crc,
  output logic         rx_valid,
  output logic         rx_lock,
  output logic         rx_marker,
  output logic         rx_phase,
  input  logic         rx_pad,
  input  logic         rx_start,
  input  logic [127:0] tx_frame,
  input  logic         tx_last,
  output logic [63:0]  tx_data,
  input  logic         scan_in,
  input  logic         scan_en,
  output logic         scan_out
);

  localparam int unsigned DESKEW_DEPTH = 15;

  // block alignment and descrambler
  logic [63:0] aligned;
  logic        lock;
  logic [63:0] plain;
  logic [63:0] word;
  logic        marker;

  lane_aligner u_aligner (
    .clk_ln      (clk_ln),
    .rst_ln_n    (rst_ln_n),
    .rx_data     (rx_data),
    .marker_seen (marker),
    .aligned     (aligned),
    .lock        (lock)
  );

  lane_descrambler u_descrambler (
    .clk_ln    (clk_ln),
    .scrambled (aligned),
    .plain     (plain),
    .word      (word),
    .marker    (marker)
  );

  // receive crc
  logic [31:0] crc_word0;
  logic [31:0] crc_word1;

  lane_rx_crc u_rx_crc (
    .clk_ln    (clk_ln),
    .word_in   (plain),
    .crc_word0 (crc_word0),
    .crc_word1 (crc_word1)
  );

  // status and pad
  logic pad_request;

  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      rx_lock     <= 1'b0;
      pad_request <= 1'b0;
    end else begin
      rx_lock     <= lock;
      pad_request <= rx_pad;
    end
  end

  // deskew buffer
  lane_deskew #(
    .DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk_ln      (clk_ln),
    .clk_fr      (clk_fr),
    .rst_ln_n    (rst_ln_n),
    .rst_fr_n    (rst_fr_n),
    .lock        (lock),
    .word        (word),
    .marker      (marker),
    .crc_word0   (crc_word0),
    .crc_word1   (crc_word1),
    .pad_request (pad_request),
    .rx_start    (rx_start),
    .rx_frame    (rx_frame),
    .rx_crc      (rx_crc),
    .rx_valid    (rx_valid),
    .rx_marker   (rx_marker),
    .rx_phase    (rx_phase)
  );

  // transmit
  logic [127:0] checked_frame;
  logic [127:0] scrambled;

  lane_tx_crc u_tx_crc (
    .clk_fr        (clk_fr),
    .rst_fr_n      (rst_fr_n),
    .tx_frame      (tx_frame),
    .tx_last       (tx_last),
    .checked_frame (checked_frame)
  );

  lane_scrambler u_scrambler (
    .clk_fr    (clk_fr),
    .rst_fr_n  (rst_fr_n),
    .pad       (!pad_request),
    .frame     (checked_frame),
    .scrambled (scrambled)
  );

  lane_gearbox u_gearbox (
    .clk_ln    (clk_ln),
    .clk_fr    (clk_fr),
    .scrambled (scrambled),
    .tx_data   (tx_data)
  );

  // scan chains are stitched after synthesis
  logic scan_unused;

  assign scan_unused = scan_in ^ scan_en;
  assign scan_out    = 1'b0;

endmodule
