module replay_ring (
  input  logic                  clk_fr,
  input  logic                  rst_fr_n,
  input  logic [15:0]           frame_time,
  input  logic                  us_ack_valid,
  input  logic                  us_ack_nak,
  input  logic [7:0]            us_ack_seq,
  input  logic [7:0]            ds_expected,
  input  logic                  ds_nak,
  input  logic                  trained,
  input  logic                  credit_error,
  input  logic [3:0]            sched_resets,
  input  logic [3:0][5:0]       rd_credit,
  input  logic [3:0][3:0]       wr_credit,
  input  logic [7:0][127:0]     place_frame,
  input  logic                  ring_write,
  input  logic [7:0]            ring_write_addr,
  input  logic [7:0][127:0]     ring_write_data,
  input  logic [7:0]            next_seq,
  input  logic                  group_pending,
  input  logic                  group_grow,
  output logic                  res_stop,
  output logic                  ring_room,
  output logic [7:0][127:0]     tx_frame,
  output logic                  tx_last
);

  // content to the control word-time bits of every lane
  function automatic logic [1023:0] control_spread(input logic [255:0] content);
    logic [1023:0] frame;
    frame = '0;
    for (int k = 0; k < 8; k++) begin
      frame[128*k + 64 +: 32] = content[32*k +: 32];
    end
    return frame;
  endfunction

  // 2-cycle lead of the first replayed frame plus 64 cycles of hold-off
  localparam logic [6:0] HOLDOFF_CYCLES = 7'd66;

  logic [1:0] phase;
  logic       unused_time;

  assign phase = frame_time[1:0];
  assign unused_time = ^frame_time[15:2];

  // acknowledge window
  logic [7:0] ack_base;
  logic [7:0] ack_distance;
  logic [7:0] ack_span;
  logic       ack_advance;
  logic       nak_advance;
  logic       nak_inside;

  assign ack_distance = us_ack_seq - ack_base;
  assign ack_span = next_seq - ack_base;
  assign ack_advance = us_ack_valid && !us_ack_nak && ack_distance < ack_span;
  assign nak_advance = us_ack_valid && us_ack_nak && ack_distance <= ack_span;
  assign nak_inside = us_ack_valid && us_ack_nak && ack_distance < ack_span;

  always_ff @(posedge clk_fr) begin
    if (ack_advance) begin
      ack_base <= us_ack_seq + 8'd1;
    end
    if (nak_advance) begin
      ack_base <= us_ack_seq;
    end
    if (!rst_fr_n) begin
      ack_base <= '0;
    end
  end

  // rewind control
  logic       rewind_wait;
  logic       ring_reading;
  logic       replay_out;
  logic       rewind_busy;
  logic       rewind_start;
  logic       nak_accept;
  logic [7:0] rewind_group;
  logic [6:0] holdoff;
  logic [7:0] read_addr;
  logic [7:0] read_end;
  logic [5:0] newest_seq;

  assign rewind_busy = rewind_wait || ring_reading || replay_out;
  assign nak_accept = nak_inside && !rewind_busy && !(holdoff != '0 && us_ack_seq == rewind_group);
  assign newest_seq = next_seq[5:0] - 6'd1;

  // a rewind starts at a boundary whose first half holds no reservation, once res_stop has
  // been high for the issue of its second half, so no reserved line is left without a word-time
  assign rewind_start = rewind_wait && phase == 2'd1 && !group_pending;

  always_ff @(posedge clk_fr) begin
    replay_out <= ring_reading;

    if (holdoff != '0) begin
      holdoff <= holdoff - 7'd1;
    end

    if (nak_accept) begin
      rewind_wait <= 1'b1;
      res_stop <= 1'b1;
      rewind_group <= us_ack_seq;
    end

    // Replay from the oldest group still unacknowledged when the rewind starts, not from the
    // NAKed one: an ack that came in while the rewind waited frees that group's ring slot for a
    // new group. With every group acknowledged there is nothing to replay.
    if (rewind_start) begin
      rewind_wait <= 1'b0;
      if (ack_base != next_seq) begin
        ring_reading <= 1'b1;
        read_addr <= {ack_base[5:0], 2'd0};
        read_end <= {newest_seq, 2'd3};
        holdoff <= HOLDOFF_CYCLES;
        rewind_group <= ack_base;
      end else begin
        res_stop <= 1'b0;
      end
    end

    // reservations restart in time for the group after the last replayed one
    if (ring_reading) begin
      read_addr <= read_addr + 8'd1;
      if (read_addr == read_end) begin
        ring_reading <= 1'b0;
      end
      if (read_addr == {read_end[7:2], 2'd0}) begin
        res_stop <= 1'b0;
      end
    end

    if (!rst_fr_n) begin
      replay_out <= 1'b0;
      holdoff <= '0;
      rewind_wait <= 1'b0;
      res_stop <= 1'b0;
      rewind_group <= '0;
      ring_reading <= 1'b0;
      read_addr <= '0;
      read_end <= '0;
    end
  end

  // room for a new group
  logic [7:0] groups_held;

  assign groups_held = next_seq - ack_base + {7'h00, group_pending};

  always_ff @(posedge clk_fr) begin
    ring_room <= groups_held < (group_grow ? 8'd63 : 8'd64);
    if (!rst_fr_n) begin
      ring_room <= 1'b1;
    end
  end

  // ring port: written with new frames, read during a rewind
  logic          ring_enable;
  logic          ring_write_enable;
  logic [7:0]    ring_addr;
  logic [1023:0] ring_wdata;
  logic [1023:0] ring_rdata;

  assign ring_enable = ring_reading || ring_write;
  assign ring_write_enable = ring_write && !ring_reading;
  assign ring_addr = ring_reading ? read_addr : ring_write_addr;
  assign ring_wdata = ring_write_data;

  sram_256x256 u_ring_0 (
    .clk   (clk_fr),
    .ce    (ring_enable),
    .we    (ring_write_enable),
    .addr  (ring_addr),
    .wdata (ring_wdata[255:0]),
    .rdata (ring_rdata[255:0])
  );

  sram_256x256 u_ring_1 (
    .clk   (clk_fr),
    .ce    (ring_enable),
    .we    (ring_write_enable),
    .addr  (ring_addr),
    .wdata (ring_wdata[511:256]),
    .rdata (ring_rdata[511:256])
  );

  sram_256x256 u_ring_2 (
    .clk   (clk_fr),
    .ce    (ring_enable),
    .we    (ring_write_enable),
    .addr  (ring_addr),
    .wdata (ring_wdata[767:512]),
    .rdata (ring_rdata[767:512])
  );

  sram_256x256 u_ring_3 (
    .clk   (clk_fr),
    .ce    (ring_enable),
    .we    (ring_write_enable),
    .addr  (ring_addr),
    .wdata (ring_wdata[1023:768]),
    .rdata (ring_rdata[1023:768])
  );

  // upstream multiplexer selects, one-hot, set a cycle ahead
  logic select_ring;
  logic select_place;
  logic select_current;

  always_ff @(posedge clk_fr) begin
    select_ring <= ring_reading;
    select_place <= !ring_reading;
    select_current <= phase == 2'd1;
    tx_last <= phase == 2'd2;
    if (!rst_fr_n) begin
      select_ring <= 1'b0;
      select_place <= 1'b0;
      select_current <= 1'b0;
      tx_last <= 1'b0;
    end
  end

  // upstream multiplexer
  // ring and placed frames hold zero in the current fields, so they are simply ORed in
  logic [255:0]  current_content;
  logic [1023:0] current_frame;
  logic [1023:0] mux_frame;

  assign current_content = {112'h0, wr_credit, rd_credit, sched_resets, 1'b0, credit_error, trained, ds_nak, ds_expected, 88'h0};
  assign current_frame = control_spread(current_content);
  assign mux_frame = ({1024{select_ring}} & ring_rdata) | ({1024{select_place}} & place_frame) | ({1024{select_current}} & current_frame);

  always_ff @(posedge clk_fr) begin
    tx_frame <= mux_frame;
  end

endmodule
