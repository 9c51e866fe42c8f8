module link_bank (
  input  logic        clk_ln,
  input  logic [63:0] rx_data_0,
  input  logic [63:0] rx_data_1,
  input  logic [63:0] rx_data_2,
  input  logic [63:0] rx_data_3,
  input  logic [63:0] rx_data_4,
  input  logic [63:0] rx_data_5,
  input  logic [63:0] rx_data_6,
  input  logic [63:0] rx_data_7,
  output logic [63:0] tx_data_0,
  output logic [63:0] tx_data_1,
  output logic [63:0] tx_data_2,
  output logic [63:0] tx_data_3,
  output logic [63:0] tx_data_4,
  output logic [63:0] tx_data_5,
  output logic [63:0] tx_data_6,
  output logic [63:0] tx_data_7,
  output logic        rx_clk_0,
  output logic        rx_clk_1,
  output logic        rx_clk_2,
  output logic        rx_clk_3,
  output logic        rx_clk_4,
  output logic        rx_clk_5,
  output logic        rx_clk_6,
  output logic        rx_clk_7,
  output logic        tx_clk_0,
  output logic        tx_clk_1,
  output logic        tx_clk_2,
  output logic        tx_clk_3,
  output logic        tx_clk_4,
  output logic        tx_clk_5,
  output logic        tx_clk_6,
  output logic        tx_clk_7,
  input  logic        rst_ln_n,
  input  logic        rst_fr_n,
  input  logic        rst_q_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic        clk_ln_tree;
  logic        clk_fr;
  logic        clk_q;
  logic        rst_ln_sync_n;
  logic        rst_fr_sync_n;
  logic        rst_q_sync_n;
  logic        rst_q_fr_n;
  logic [15:0] frame_time;

  clock_reset u_clock_reset (
    .clk_ln_in     (clk_ln),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_ln_n      (rst_ln_n),
    .rst_fr_n      (rst_fr_n),
    .rst_q_n       (rst_q_n),
    .clk_ln        (clk_ln_tree),
    .clk_fr        (clk_fr),
    .clk_q         (clk_q),
    .rst_ln_sync_n (rst_ln_sync_n),
    .rst_fr_sync_n (rst_fr_sync_n),
    .rst_q_sync_n  (rst_q_sync_n),
    .rst_q_fr_n    (rst_q_fr_n),
    .frame_time    (frame_time)
  );

  // lanes
  logic [7:0][127:0] rx_frame;
  logic [7:0][31:0]  rx_crc;
  logic [7:0]        rx_valid;
  logic [7:0]        rx_lock;
  logic [7:0]        rx_marker;
  logic [7:0]        rx_phase;
  logic              rx_pad;
  logic              rx_start;
  logic [7:0][127:0] tx_frame;
  logic              tx_last;
  logic [7:0][63:0]  lane_tx_data;
  // lane chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]        lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  lane u_lane_0 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_0),
    .rx_frame  (rx_frame[0]),
    .rx_crc    (rx_crc[0]),
    .rx_valid  (rx_valid[0]),
    .rx_lock   (rx_lock[0]),
    .rx_marker (rx_marker[0]),
    .rx_phase  (rx_phase[0]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[0]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[0]),
    .scan_in   (scan_in[0]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[0])
  );

  lane u_lane_1 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_1),
    .rx_frame  (rx_frame[1]),
    .rx_crc    (rx_crc[1]),
    .rx_valid  (rx_valid[1]),
    .rx_lock   (rx_lock[1]),
    .rx_marker (rx_marker[1]),
    .rx_phase  (rx_phase[1]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[1]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[1]),
    .scan_in   (scan_in[1]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[1])
  );

  lane u_lane_2 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_2),
    .rx_frame  (rx_frame[2]),
    .rx_crc    (rx_crc[2]),
    .rx_valid  (rx_valid[2]),
    .rx_lock   (rx_lock[2]),
    .rx_marker (rx_marker[2]),
    .rx_phase  (rx_phase[2]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[2]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[2]),
    .scan_in   (scan_in[2]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[2])
  );

  lane u_lane_3 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_3),
    .rx_frame  (rx_frame[3]),
    .rx_crc    (rx_crc[3]),
    .rx_valid  (rx_valid[3]),
    .rx_lock   (rx_lock[3]),
    .rx_marker (rx_marker[3]),
    .rx_phase  (rx_phase[3]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[3]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[3]),
    .scan_in   (scan_in[3]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[3])
  );

  lane u_lane_4 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_4),
    .rx_frame  (rx_frame[4]),
    .rx_crc    (rx_crc[4]),
    .rx_valid  (rx_valid[4]),
    .rx_lock   (rx_lock[4]),
    .rx_marker (rx_marker[4]),
    .rx_phase  (rx_phase[4]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[4]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[4]),
    .scan_in   (scan_in[4]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[4])
  );

  lane u_lane_5 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_5),
    .rx_frame  (rx_frame[5]),
    .rx_crc    (rx_crc[5]),
    .rx_valid  (rx_valid[5]),
    .rx_lock   (rx_lock[5]),
    .rx_marker (rx_marker[5]),
    .rx_phase  (rx_phase[5]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[5]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[5]),
    .scan_in   (scan_in[5]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[5])
  );

  lane u_lane_6 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_6),
    .rx_frame  (rx_frame[6]),
    .rx_crc    (rx_crc[6]),
    .rx_valid  (rx_valid[6]),
    .rx_lock   (rx_lock[6]),
    .rx_marker (rx_marker[6]),
    .rx_phase  (rx_phase[6]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[6]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[6]),
    .scan_in   (scan_in[6]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[6])
  );

  lane u_lane_7 (
    .clk_ln    (clk_ln_tree),
    .clk_fr    (clk_fr),
    .rst_ln_n  (rst_ln_sync_n),
    .rst_fr_n  (rst_fr_sync_n),
    .rx_data   (rx_data_7),
    .rx_frame  (rx_frame[7]),
    .rx_crc    (rx_crc[7]),
    .rx_valid  (rx_valid[7]),
    .rx_lock   (rx_lock[7]),
    .rx_marker (rx_marker[7]),
    .rx_phase  (rx_phase[7]),
    .rx_pad    (rx_pad),
    .rx_start  (rx_start),
    .tx_frame  (tx_frame[7]),
    .tx_last   (tx_last),
    .tx_data   (lane_tx_data[7]),
    .scan_in   (scan_in[7]),
    .scan_en   (scan_en),
    .scan_out  (lane_scan_out[7])
  );

  // frame receiver
  logic          fr_valid;
  logic [1023:0] fr_frame;
  logic          us_ack_valid;
  logic          us_ack_nak;
  logic [7:0]    us_ack_seq;
  logic [7:0]    ds_expected;
  logic          ds_nak;
  logic          trained;

  frame_receiver u_frame_rx (
    .clk_fr       (clk_fr),
    .rst_fr_n     (rst_fr_sync_n),
    .rst_q_fr_n   (rst_q_fr_n),
    .rx_frame     (rx_frame),
    .rx_crc       (rx_crc),
    .rx_valid     (rx_valid),
    .rx_lock      (rx_lock),
    .rx_marker    (rx_marker),
    .rx_phase     (rx_phase),
    .rx_pad       (rx_pad),
    .rx_start     (rx_start),
    .fr_valid     (fr_valid),
    .fr_frame     (fr_frame),
    .us_ack_valid (us_ack_valid),
    .us_ack_nak   (us_ack_nak),
    .us_ack_seq   (us_ack_seq),
    .ds_expected  (ds_expected),
    .ds_nak       (ds_nak),
    .trained      (trained)
  );

  // command decoder
  logic [3:0]        rd_valid;
  logic [3:0][7:0]   rd_tag;
  logic [3:0][9:0]   rd_line;
  logic [3:0][15:0]  rd_due;
  logic [3:0][3:0]   rd_wstamp;
  logic [15:0][5:0]  rd_arrived;
  logic              wr_valid;
  logic [9:0]        wr_line;
  logic [511:0]      wr_data;
  logic [5:0]        wr_rstamp;
  logic [3:0][3:0]   wr_credit;
  logic              write_credit_error;
  logic [15:0]       cfg_refresh_interval;
  logic [7:0]        cfg_refresh_stall;

  command_decoder u_decoder (
    .clk_fr               (clk_fr),
    .rst_fr_n             (rst_fr_sync_n),
    .frame_time           (frame_time),
    .fr_valid             (fr_valid),
    .fr_frame             (fr_frame),
    .rd_valid             (rd_valid),
    .rd_tag               (rd_tag),
    .rd_line              (rd_line),
    .rd_due               (rd_due),
    .rd_wstamp            (rd_wstamp),
    .rd_arrived           (rd_arrived),
    .wr_valid             (wr_valid),
    .wr_line              (wr_line),
    .wr_data              (wr_data),
    .wr_rstamp            (wr_rstamp),
    .wr_credit            (wr_credit),
    .credit_error         (write_credit_error),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_refresh_stall    (cfg_refresh_stall)
  );

  // scheduler
  logic [3:0]        iss_valid;
  logic [3:0][7:0]   iss_addr;
  logic [15:0][5:0]  rd_issued;
  logic [3:0][5:0]   rd_credit;
  logic [3:0]        sched_resets;
  logic              read_credit_error;
  logic [3:0]        res_valid;
  logic [3:0][1:0]   res_slot;
  logic [3:0][7:0]   res_tag;
  logic [15:0][3:0]  wr_done;
  logic [3:0]        wr_backlog;
  logic              res_stop;
  logic              ring_room;

  scheduler u_scheduler (
    .clk_fr               (clk_fr),
    .clk_q                (clk_q),
    .rst_fr_n             (rst_fr_sync_n),
    .rst_q_n              (rst_q_sync_n),
    .rst_q_fr_n           (rst_q_fr_n),
    .frame_time           (frame_time),
    .rd_valid             (rd_valid),
    .rd_tag               (rd_tag),
    .rd_line              (rd_line),
    .rd_due               (rd_due),
    .rd_wstamp            (rd_wstamp),
    .rd_arrived           (rd_arrived),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_refresh_stall    (cfg_refresh_stall),
    .wr_done              (wr_done),
    .wr_backlog           (wr_backlog),
    .res_stop             (res_stop),
    .ring_room            (ring_room),
    .iss_valid            (iss_valid),
    .iss_addr             (iss_addr),
    .rd_issued            (rd_issued),
    .rd_credit            (rd_credit),
    .sched_resets         (sched_resets),
    .credit_error         (read_credit_error),
    .res_valid            (res_valid),
    .res_slot             (res_slot),
    .res_tag              (res_tag)
  );

  // bank store
  logic [3:0][511:0] cap_line;

  bank_store u_bank_store (
    .clk_fr     (clk_fr),
    .rst_fr_n   (rst_fr_sync_n),
    .scan_en    (scan_en),
    .frame_time (frame_time),
    .wr_valid   (wr_valid),
    .wr_line    (wr_line),
    .wr_data    (wr_data),
    .wr_rstamp  (wr_rstamp),
    .rd_arrived (rd_arrived),
    .rd_issued  (rd_issued),
    .iss_valid  (iss_valid),
    .iss_addr   (iss_addr),
    .wr_done    (wr_done),
    .wr_backlog (wr_backlog),
    .wr_credit  (wr_credit),
    .cap_line   (cap_line)
  );

  // response builder and replay ring
  logic [7:0][127:0] place_frame;
  logic              ring_write;
  logic [7:0]        ring_write_addr;
  logic [7:0][127:0] ring_write_data;
  logic [7:0]        next_seq;
  logic              group_pending;
  logic              group_grow;

  response_builder u_response (
    .clk_fr          (clk_fr),
    .rst_fr_n        (rst_fr_sync_n),
    .frame_time      (frame_time),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_tag         (res_tag),
    .cap_line        (cap_line),
    .place_frame     (place_frame),
    .ring_write      (ring_write),
    .ring_write_addr (ring_write_addr),
    .ring_write_data (ring_write_data),
    .next_seq        (next_seq),
    .group_pending   (group_pending),
    .group_grow      (group_grow)
  );

  replay_ring u_replay (
    .clk_fr          (clk_fr),
    .rst_fr_n        (rst_fr_sync_n),
    .frame_time      (frame_time),
    .us_ack_valid    (us_ack_valid),
    .us_ack_nak      (us_ack_nak),
    .us_ack_seq      (us_ack_seq),
    .ds_expected     (ds_expected),
    .ds_nak          (ds_nak),
    .trained         (trained),
    .credit_error    (read_credit_error || write_credit_error),
    .sched_resets    (sched_resets),
    .rd_credit       (rd_credit),
    .wr_credit       (wr_credit),
    .place_frame     (place_frame),
    .ring_write      (ring_write),
    .ring_write_addr (ring_write_addr),
    .ring_write_data (ring_write_data),
    .next_seq        (next_seq),
    .group_pending   (group_pending),
    .group_grow      (group_grow),
    .res_stop        (res_stop),
    .ring_room       (ring_room),
    .tx_frame        (tx_frame),
    .tx_last         (tx_last)
  );

  // forwarded clocks
  // Each lane's receive and transmit words are timed at the SerDes against a copy of clk_ln
  // beside their pins. scan_mode holds the copies low, so the SerDes never sees scan_clk.
  logic forward_enable;

  assign forward_enable = !scan_mode;

  clock_enable u_forward_rx_0 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_0)
  );

  clock_enable u_forward_rx_1 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_1)
  );

  clock_enable u_forward_rx_2 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_2)
  );

  clock_enable u_forward_rx_3 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_3)
  );

  clock_enable u_forward_rx_4 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_4)
  );

  clock_enable u_forward_rx_5 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_5)
  );

  clock_enable u_forward_rx_6 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_6)
  );

  clock_enable u_forward_rx_7 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (rx_clk_7)
  );

  clock_enable u_forward_tx_0 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_0)
  );

  clock_enable u_forward_tx_1 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_1)
  );

  clock_enable u_forward_tx_2 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_2)
  );

  clock_enable u_forward_tx_3 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_3)
  );

  clock_enable u_forward_tx_4 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_4)
  );

  clock_enable u_forward_tx_5 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_5)
  );

  clock_enable u_forward_tx_6 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_6)
  );

  clock_enable u_forward_tx_7 (
    .clk_in  (clk_ln_tree),
    .enable  (forward_enable),
    .clk_out (tx_clk_7)
  );

  // transmit retiming
  logic [7:0][63:0] tx_data;

  tx_retime u_tx_retime (
    .clk_ln       (clk_ln_tree),
    .lane_tx_data (lane_tx_data),
    .tx_data      (tx_data)
  );

  assign tx_data_0 = tx_data[0];
  assign tx_data_1 = tx_data[1];
  assign tx_data_2 = tx_data[2];
  assign tx_data_3 = tx_data[3];
  assign tx_data_4 = tx_data[4];
  assign tx_data_5 = tx_data[5];
  assign tx_data_6 = tx_data[6];
  assign tx_data_7 = tx_data[7];

  assign scan_out = '0;

endmodule
