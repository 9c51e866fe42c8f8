module frame_receiver
  import link_pkg::*;
(
  input  logic              clk_fr,
  input  logic              rst_fr_n,
  input  logic              rst_q_fr_n,
  input  logic [7:0][127:0] rx_frame,
  input  logic [7:0][31:0]  rx_crc,
  input  logic [7:0]        rx_valid,
  input  logic [7:0]        rx_lock,
  input  logic [7:0]        rx_marker,
  input  logic [7:0]        rx_phase,
  output logic              rx_pad,
  output logic              rx_start,
  output logic              fr_valid,
  output logic [1023:0]     fr_frame,
  output logic              us_ack_valid,
  output logic              us_ack_nak,
  output logic [7:0]        us_ack_seq,
  output logic [7:0]        ds_expected,
  output logic              ds_nak,
  output logic              trained
);

  // markers of one training instance arrive within the deskew depth (at most 15 cycles),
  // and instances are 32 cycles apart
  localparam int CLUSTER_WINDOW = 16;

  // crc combine constants
  localparam logic [31:0] PRESET_TERM = crc32_advance(CRC_PRESET, 1024);

  function automatic logic [31:0][255:0] combine_masks();
    logic [31:0][255:0] masks;
    logic [31:0]        column;
    masks = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        column = crc32_advance(32'd1 << bit_index, 128 * (7 - lane));
        for (int row = 0; row < 32; row++) begin
          masks[row][32 * lane + bit_index] = column[row];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][255:0] COMBINE_MASKS = combine_masks();

  // top input register
  logic [1023:0] in_frame;
  logic [255:0]  in_crc;
  logic          in_valid;
  logic [7:0]    in_lock;
  logic [7:0]    in_marker;
  logic [7:0]    in_phase;

  always_ff @(posedge clk_fr) begin
    in_frame <= rx_frame;
    in_crc   <= rx_crc;
  end

  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      in_valid  <= 1'b0;
      in_lock   <= '0;
      in_marker <= '0;
      in_phase  <= '0;
    end else begin
      in_valid  <= &rx_valid;
      in_lock   <= rx_lock;
      in_marker <= rx_marker;
      in_phase  <= rx_phase;
    end
  end

  // training: marker clusters
  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    DONE
  } train_state_t;

  train_state_t train_state;
  logic         cluster_open;
  logic [7:0]   cluster_seen;
  logic [7:0]   cluster_lanes;
  logic [4:0]   cluster_age;
  logic         cluster_repeat;
  logic         cluster_complete;
  logic         latest_phase;

  assign cluster_lanes    = cluster_open ? cluster_seen : 8'h00;
  assign cluster_repeat   = |(in_marker & cluster_lanes);
  assign cluster_complete = |in_marker && !cluster_repeat && ((cluster_lanes | in_marker) == 8'hFF);

  // lanes reported in one cycle: a phase-0 entry completed on the later clk_ln edge
  assign latest_phase = &(in_phase | ~in_marker);

  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      train_state  <= SEARCH;
      cluster_open <= 1'b0;
      cluster_seen <= '0;
      cluster_age  <= '0;
      rx_pad       <= 1'b0;
      rx_start     <= 1'b0;
      trained      <= 1'b0;
    end else begin
      rx_start <= 1'b0;

      if (train_state != DONE && &in_lock) begin
        if (cluster_complete) begin
          cluster_open <= 1'b0;
          cluster_seen <= '0;
          if (train_state == CONFIRM && !latest_phase) begin
            rx_start    <= 1'b1;
            trained     <= 1'b1;
            train_state <= DONE;
          end else begin
            rx_pad      <= rx_pad ^ latest_phase;
            train_state <= CONFIRM;
          end
        end else if (!cluster_open || cluster_repeat) begin
          cluster_open <= |in_marker;
          cluster_seen <= in_marker;
          cluster_age  <= '0;
          if (cluster_repeat) begin
            train_state <= SEARCH;
          end
        end else begin
          cluster_seen <= cluster_seen | in_marker;
          cluster_age  <= cluster_age + 5'd1;
          if (cluster_age == 5'(CLUSTER_WINDOW - 1)) begin
            cluster_open <= 1'b0;
            train_state  <= SEARCH;
          end
        end
      end
    end
  end

  // crc combine
  logic [31:0] crc_total;
  logic        crc_good;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      crc_total[row] = PRESET_TERM[row] ^ (^(in_crc & COMBINE_MASKS[row]));
    end
  end

  assign crc_good = in_valid && crc_total == 32'd0;

  // acceptance
  logic [7:0] frame_seq;
  logic       accept;
  logic       discard_nak;

  assign frame_seq   = in_frame[7:0];
  assign accept      = crc_good && frame_seq == ds_expected && trained && rst_q_fr_n;
  assign discard_nak = in_valid && !accept;

  always_ff @(posedge clk_fr) begin
    fr_frame <= in_frame;
  end

  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      fr_valid     <= 1'b0;
      ds_expected  <= '0;
      ds_nak       <= 1'b0;
      us_ack_valid <= 1'b0;
      us_ack_nak   <= 1'b0;
      us_ack_seq   <= '0;
    end else begin
      fr_valid     <= accept;
      us_ack_valid <= crc_good && in_frame[8];
      us_ack_nak   <= in_frame[9];
      us_ack_seq   <= in_frame[17:10];
      if (accept) begin
        ds_expected <= ds_expected + 8'd1;
        ds_nak      <= 1'b0;
      end else if (discard_nak) begin
        ds_nak <= 1'b1;
      end
    end
  end

endmodule
