module scheduler (
  input  logic              clk_fr,
  input  logic              clk_q,
  input  logic              rst_fr_n,
  input  logic              rst_q_n,
  input  logic              rst_q_fr_n,
  input  logic [15:0]       frame_time,
  input  logic [3:0]        rd_valid,
  input  logic [3:0][7:0]   rd_tag,
  input  logic [3:0][9:0]   rd_line,
  input  logic [3:0][15:0]  rd_due,
  input  logic [3:0][3:0]   rd_wstamp,
  input  logic [15:0][5:0]  rd_arrived,
  input  logic [15:0]       cfg_refresh_interval,
  input  logic [7:0]        cfg_refresh_stall,
  input  logic [15:0][3:0]  wr_done,
  input  logic [3:0]        wr_backlog,
  input  logic              res_stop,
  input  logic              ring_room,
  output logic [3:0]        iss_valid,
  output logic [3:0][7:0]   iss_addr,
  output logic [15:0][5:0]  rd_issued,
  output logic [3:0]        res_valid,
  output logic [3:0][1:0]   res_slot,
  output logic [3:0][7:0]   res_tag,
  output logic [3:0][5:0]   rd_credit,
  output logic [3:0]        sched_resets,
  output logic              credit_error
);

  // slot phase: high in the clk_fr cycle that ends on a clk_q edge
  logic write_slot_next;

  always_ff @(posedge clk_fr) begin
    write_slot_next <= !frame_time[0];
  end

  // Issue-edge time base, loaded one clk_q cycle ahead of the issue edge I. The frame_time
  // seen at that edge is F(I) - 3, so a head is due when due <= F(I) + 5 (2*due <= I+11),
  // and the window I+8..I+11 ends on the control word-time when F(I) mod 4 == 2.
  logic [15:0]      time_limit;
  logic             control_last;
  logic [15:0][3:0] write_count;
  logic [3:0]       backlog;

  always_ff @(posedge clk_q) begin
    time_limit <= frame_time + 16'd8;
    control_last <= frame_time[1];
    write_count <= wr_done;
    backlog <= wr_backlog;
  end

  // bank b is bank b[3:2] of group b[1:0]
  logic [3:0][3:0][3:0] group_write_count;
  logic [3:0][3:0][5:0] group_arrived;
  logic [3:0][3:0][5:0] group_issued;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        group_write_count[g][i] = write_count[4 * i + g];
        group_arrived[g][i] = rd_arrived[4 * i + g];
        rd_issued[4 * i + g] = group_issued[g][i];
      end
    end
  end

  // Write yield: a group yields only in a window that ends on the control word-time, one
  // group per window in turn. The window then has three line word-times for the three other
  // groups, so a yield costs no line under full load, and no group yields twice in a row.
  logic [3:0] yield;
  logic [1:0] yield_turn;
  logic [1:0] yield_pick;
  logic       yield_any;

  always_comb begin
    yield_any = control_last && (|backlog);
    yield_pick = yield_turn;
    for (int k = 3; k >= 0; k--) begin
      if (backlog[2'(yield_turn + 2'(k))]) begin
        yield_pick = 2'(yield_turn + 2'(k));
      end
    end
    for (int g = 0; g < 4; g++) begin
      yield[g] = yield_any && yield_pick == 2'(g);
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      yield_turn <= '0;
    end else if (yield_any) begin
      yield_turn <= yield_pick + 2'd1;
    end
  end

  // refresh
  logic stall;

  scheduler_refresh u_refresh (
    .clk_q                (clk_q),
    .rst_q_n              (rst_q_n),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_refresh_stall    (cfg_refresh_stall),
    .stall                (stall)
  );

  // staging, heads and tag macros per group
  logic [3:0]             even_valid;
  logic [3:0][1:0]        even_bank;
  logic [3:0][33:0]       even_entry;
  logic [3:0]             odd_valid;
  logic [3:0][1:0]        odd_bank;
  logic [3:0][33:0]       odd_entry;
  logic [3:0]             drain;
  logic [3:0][1:0]        drain_bank;
  logic [3:0][6:0]        drain_addr;
  logic [3:0][33:0]       drain_entry;
  logic [3:0][3:0][3:0]   drop_count;
  logic [3:0]             over_credit;
  logic [3:0][3:0]        head_room;
  logic [3:0][3:0]        head_empty;
  logic [3:0][3:0]        queue_idle;
  logic [3:0][3:0]        queue_full;
  logic [3:0]             refill_valid;
  logic [3:0][6:0]        refill_addr;
  logic [3:0]             candidate_valid;
  logic [3:0]             candidate_next;
  logic [3:0][15:0]       candidate_due;
  logic [3:0][7:0]        candidate_tag;
  logic [3:0][7:0]        candidate_addr;
  logic [3:0]             issue;
  logic [3:0]             tag_ce;
  logic [3:0]             tag_we;
  logic [3:0][6:0]        tag_addr;
  logic [3:0][63:0]       tag_wdata;
  logic [3:0][63:0]       tag_rdata;

  scheduler_staging #(.GROUP(2'd0)) u_staging_0 (
    .clk_fr          (clk_fr),
    .rst_fr_n        (rst_fr_n),
    .rst_q_fr_n      (rst_q_fr_n),
    .write_slot_next (write_slot_next),
    .rd_valid        (rd_valid),
    .rd_tag          (rd_tag),
    .rd_line         (rd_line),
    .rd_due          (rd_due),
    .rd_wstamp       (rd_wstamp),
    .head_room       (head_room[0]),
    .head_empty      (head_empty[0]),
    .queue_idle      (queue_idle[0]),
    .queue_full      (queue_full[0]),
    .even_valid      (even_valid[0]),
    .even_bank       (even_bank[0]),
    .even_entry      (even_entry[0]),
    .odd_valid       (odd_valid[0]),
    .odd_bank        (odd_bank[0]),
    .odd_entry       (odd_entry[0]),
    .drain           (drain[0]),
    .drain_bank      (drain_bank[0]),
    .drain_addr      (drain_addr[0]),
    .drain_entry     (drain_entry[0]),
    .drop_count      (drop_count[0]),
    .over_credit     (over_credit[0]),
    .rd_credit       (rd_credit[0])
  );

  scheduler_staging #(.GROUP(2'd1)) u_staging_1 (
    .clk_fr          (clk_fr),
    .rst_fr_n        (rst_fr_n),
    .rst_q_fr_n      (rst_q_fr_n),
    .write_slot_next (write_slot_next),
    .rd_valid        (rd_valid),
    .rd_tag          (rd_tag),
    .rd_line         (rd_line),
    .rd_due          (rd_due),
    .rd_wstamp       (rd_wstamp),
    .head_room       (head_room[1]),
    .head_empty      (head_empty[1]),
    .queue_idle      (queue_idle[1]),
    .queue_full      (queue_full[1]),
    .even_valid      (even_valid[1]),
    .even_bank       (even_bank[1]),
    .even_entry      (even_entry[1]),
    .odd_valid       (odd_valid[1]),
    .odd_bank        (odd_bank[1]),
    .odd_entry       (odd_entry[1]),
    .drain           (drain[1]),
    .drain_bank      (drain_bank[1]),
    .drain_addr      (drain_addr[1]),
    .drain_entry     (drain_entry[1]),
    .drop_count      (drop_count[1]),
    .over_credit     (over_credit[1]),
    .rd_credit       (rd_credit[1])
  );

  scheduler_staging #(.GROUP(2'd2)) u_staging_2 (
    .clk_fr          (clk_fr),
    .rst_fr_n        (rst_fr_n),
    .rst_q_fr_n      (rst_q_fr_n),
    .write_slot_next (write_slot_next),
    .rd_valid        (rd_valid),
    .rd_tag          (rd_tag),
    .rd_line         (rd_line),
    .rd_due          (rd_due),
    .rd_wstamp       (rd_wstamp),
    .head_room       (head_room[2]),
    .head_empty      (head_empty[2]),
    .queue_idle      (queue_idle[2]),
    .queue_full      (queue_full[2]),
    .even_valid      (even_valid[2]),
    .even_bank       (even_bank[2]),
    .even_entry      (even_entry[2]),
    .odd_valid       (odd_valid[2]),
    .odd_bank        (odd_bank[2]),
    .odd_entry       (odd_entry[2]),
    .drain           (drain[2]),
    .drain_bank      (drain_bank[2]),
    .drain_addr      (drain_addr[2]),
    .drain_entry     (drain_entry[2]),
    .drop_count      (drop_count[2]),
    .over_credit     (over_credit[2]),
    .rd_credit       (rd_credit[2])
  );

  scheduler_staging #(.GROUP(2'd3)) u_staging_3 (
    .clk_fr          (clk_fr),
    .rst_fr_n        (rst_fr_n),
    .rst_q_fr_n      (rst_q_fr_n),
    .write_slot_next (write_slot_next),
    .rd_valid        (rd_valid),
    .rd_tag          (rd_tag),
    .rd_line         (rd_line),
    .rd_due          (rd_due),
    .rd_wstamp       (rd_wstamp),
    .head_room       (head_room[3]),
    .head_empty      (head_empty[3]),
    .queue_idle      (queue_idle[3]),
    .queue_full      (queue_full[3]),
    .even_valid      (even_valid[3]),
    .even_bank       (even_bank[3]),
    .even_entry      (even_entry[3]),
    .odd_valid       (odd_valid[3]),
    .odd_bank        (odd_bank[3]),
    .odd_entry       (odd_entry[3]),
    .drain           (drain[3]),
    .drain_bank      (drain_bank[3]),
    .drain_addr      (drain_addr[3]),
    .drain_entry     (drain_entry[3]),
    .drop_count      (drop_count[3]),
    .over_credit     (over_credit[3]),
    .rd_credit       (rd_credit[3])
  );

  scheduler_group u_group_0 (
    .clk_q           (clk_q),
    .rst_q_n         (rst_q_n),
    .time_limit      (time_limit),
    .write_count     (group_write_count[0]),
    .arrived_count   (group_arrived[0]),
    .drop_count      (drop_count[0]),
    .yield           (yield[0]),
    .issue           (issue[0]),
    .even_valid      (even_valid[0]),
    .even_bank       (even_bank[0]),
    .even_entry      (even_entry[0]),
    .odd_valid       (odd_valid[0]),
    .odd_bank        (odd_bank[0]),
    .odd_entry       (odd_entry[0]),
    .drain           (drain[0]),
    .drain_bank      (drain_bank[0]),
    .tag_rdata       (tag_rdata[0][33:0]),
    .candidate_valid (candidate_valid[0]),
    .candidate_next  (candidate_next[0]),
    .candidate_due   (candidate_due[0]),
    .candidate_tag   (candidate_tag[0]),
    .candidate_addr  (candidate_addr[0]),
    .head_room       (head_room[0]),
    .head_empty      (head_empty[0]),
    .queue_idle      (queue_idle[0]),
    .queue_full      (queue_full[0]),
    .refill_valid    (refill_valid[0]),
    .refill_addr     (refill_addr[0]),
    .issued_count    (group_issued[0])
  );

  scheduler_group u_group_1 (
    .clk_q           (clk_q),
    .rst_q_n         (rst_q_n),
    .time_limit      (time_limit),
    .write_count     (group_write_count[1]),
    .arrived_count   (group_arrived[1]),
    .drop_count      (drop_count[1]),
    .yield           (yield[1]),
    .issue           (issue[1]),
    .even_valid      (even_valid[1]),
    .even_bank       (even_bank[1]),
    .even_entry      (even_entry[1]),
    .odd_valid       (odd_valid[1]),
    .odd_bank        (odd_bank[1]),
    .odd_entry       (odd_entry[1]),
    .drain           (drain[1]),
    .drain_bank      (drain_bank[1]),
    .tag_rdata       (tag_rdata[1][33:0]),
    .candidate_valid (candidate_valid[1]),
    .candidate_next  (candidate_next[1]),
    .candidate_due   (candidate_due[1]),
    .candidate_tag   (candidate_tag[1]),
    .candidate_addr  (candidate_addr[1]),
    .head_room       (head_room[1]),
    .head_empty      (head_empty[1]),
    .queue_idle      (queue_idle[1]),
    .queue_full      (queue_full[1]),
    .refill_valid    (refill_valid[1]),
    .refill_addr     (refill_addr[1]),
    .issued_count    (group_issued[1])
  );

  scheduler_group u_group_2 (
    .clk_q           (clk_q),
    .rst_q_n         (rst_q_n),
    .time_limit      (time_limit),
    .write_count     (group_write_count[2]),
    .arrived_count   (group_arrived[2]),
    .drop_count      (drop_count[2]),
    .yield           (yield[2]),
    .issue           (issue[2]),
    .even_valid      (even_valid[2]),
    .even_bank       (even_bank[2]),
    .even_entry      (even_entry[2]),
    .odd_valid       (odd_valid[2]),
    .odd_bank        (odd_bank[2]),
    .odd_entry       (odd_entry[2]),
    .drain           (drain[2]),
    .drain_bank      (drain_bank[2]),
    .tag_rdata       (tag_rdata[2][33:0]),
    .candidate_valid (candidate_valid[2]),
    .candidate_next  (candidate_next[2]),
    .candidate_due   (candidate_due[2]),
    .candidate_tag   (candidate_tag[2]),
    .candidate_addr  (candidate_addr[2]),
    .head_room       (head_room[2]),
    .head_empty      (head_empty[2]),
    .queue_idle      (queue_idle[2]),
    .queue_full      (queue_full[2]),
    .refill_valid    (refill_valid[2]),
    .refill_addr     (refill_addr[2]),
    .issued_count    (group_issued[2])
  );

  scheduler_group u_group_3 (
    .clk_q           (clk_q),
    .rst_q_n         (rst_q_n),
    .time_limit      (time_limit),
    .write_count     (group_write_count[3]),
    .arrived_count   (group_arrived[3]),
    .drop_count      (drop_count[3]),
    .yield           (yield[3]),
    .issue           (issue[3]),
    .even_valid      (even_valid[3]),
    .even_bank       (even_bank[3]),
    .even_entry      (even_entry[3]),
    .odd_valid       (odd_valid[3]),
    .odd_bank        (odd_bank[3]),
    .odd_entry       (odd_entry[3]),
    .drain           (drain[3]),
    .drain_bank      (drain_bank[3]),
    .tag_rdata       (tag_rdata[3][33:0]),
    .candidate_valid (candidate_valid[3]),
    .candidate_next  (candidate_next[3]),
    .candidate_due   (candidate_due[3]),
    .candidate_tag   (candidate_tag[3]),
    .candidate_addr  (candidate_addr[3]),
    .head_room       (head_room[3]),
    .head_empty      (head_empty[3]),
    .queue_idle      (queue_idle[3]),
    .queue_full      (queue_full[3]),
    .refill_valid    (refill_valid[3]),
    .refill_addr     (refill_addr[3]),
    .issued_count    (group_issued[3])
  );

  // tag macro port: write slot from staging, read slot from the clk_q refill register
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      tag_ce[g] = write_slot_next ? drain[g] : refill_valid[g];
      tag_we[g] = write_slot_next && drain[g];
      tag_addr[g] = write_slot_next ? drain_addr[g] : refill_addr[g];
      tag_wdata[g] = {30'd0, drain_entry[g]};
    end
  end

  sram_128x64 u_tag_0 (
    .clk   (clk_fr),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr[0]),
    .wdata (tag_wdata[0]),
    .rdata (tag_rdata[0])
  );

  sram_128x64 u_tag_1 (
    .clk   (clk_fr),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr[1]),
    .wdata (tag_wdata[1]),
    .rdata (tag_rdata[1])
  );

  sram_128x64 u_tag_2 (
    .clk   (clk_fr),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr[2]),
    .wdata (tag_wdata[2]),
    .rdata (tag_rdata[2])
  );

  sram_128x64 u_tag_3 (
    .clk   (clk_fr),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr[3]),
    .wdata (tag_wdata[3]),
    .rdata (tag_rdata[3])
  );

  // the upper macro bits are written as zero
  logic unused_rdata;

  assign unused_rdata = ^{tag_rdata[0][63:34], tag_rdata[1][63:34], tag_rdata[2][63:34], tag_rdata[3][63:34]};

  // four-wide placement in the window of the next issue edge
  logic [3:0]      place;
  logic [3:0][1:0] slot;

  scheduler_allocate u_allocate (
    .candidate_valid (candidate_valid),
    .candidate_next  (candidate_next),
    .candidate_due   (candidate_due),
    .control_last    (control_last),
    .place           (place),
    .slot            (slot)
  );

  // Stall, NAK stop and ring room block the whole window alike, so they gate the placement
  // after the fact. res_stop and ring_room come from clk_fr registers and see only this gate.
  logic group_reserved;
  logic allow;

  assign allow = !stall && !res_stop && (ring_room || group_reserved);
  assign issue = place & {4{allow}};

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      group_reserved <= 1'b0;
    end else begin
      group_reserved <= !control_last && (|issue);
    end
  end

  // issue registers
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      iss_valid <= '0;
      res_valid <= '0;
    end else begin
      iss_valid <= issue;
      res_valid <= issue;
    end
  end

  always_ff @(posedge clk_q) begin
    iss_addr <= candidate_addr;
    res_slot <= slot;
    res_tag <= candidate_tag;
  end

  // read credit errors, sticky until rst_fr
  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      credit_error <= 1'b0;
    end else if (|over_credit) begin
      credit_error <= 1'b1;
    end
  end

  // Scheduler-only resets: counted when the clk_q domain reset ends, unless rst_fr was seen
  // during it (rst_fr also asserts the clk_q reset and clears the count).
  logic q_reset_seen;
  logic fr_reset_seen;

  always_ff @(posedge clk_fr) begin
    q_reset_seen <= !rst_q_fr_n;
    if (!rst_fr_n) begin
      sched_resets <= '0;
      fr_reset_seen <= 1'b1;
    end else if (q_reset_seen && rst_q_fr_n) begin
      if (!fr_reset_seen) begin
        sched_resets <= sched_resets + 4'd1;
      end
      fr_reset_seen <= 1'b0;
    end
  end

endmodule
