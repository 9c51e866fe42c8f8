module scheduler_group (
  input  logic             clk_q,
  input  logic             rst_q_n,
  input  logic [15:0]      time_limit,
  input  logic [3:0][3:0]  write_count,
  input  logic [3:0][5:0]  arrived_count,
  input  logic [3:0][3:0]  drop_count,
  input  logic             yield,
  input  logic             issue,
  input  logic             even_valid,
  input  logic [1:0]       even_bank,
  input  logic [33:0]      even_entry,
  input  logic             odd_valid,
  input  logic [1:0]       odd_bank,
  input  logic [33:0]      odd_entry,
  input  logic             drain,
  input  logic [1:0]       drain_bank,
  input  logic [33:0]      tag_rdata,
  output logic             candidate_valid,
  output logic             candidate_next,
  output logic [15:0]      candidate_due,
  output logic [7:0]       candidate_tag,
  output logic [7:0]       candidate_addr,
  output logic [3:0]       head_room,
  output logic [3:0]       head_empty,
  output logic [3:0]       queue_idle,
  output logic [3:0]       queue_full,
  output logic             refill_valid,
  output logic [6:0]       refill_addr,
  output logic [3:0][5:0]  issued_count
);

  logic [3:0]        head_valid;
  logic [3:0]        head_full;
  logic [3:0][33:0]  head_entry;
  logic [3:0]        ready;
  logic [3:0]        due_next;
  logic [3:0]        queue_empty;
  logic [3:0]        refill_need;
  logic [3:0]        refill_need_pop;
  logic [3:0][4:0]   read_pointer;
  logic [3:0]        pop;
  logic [3:0]        refill_land;
  logic [3:0]        refill_launch;
  logic [3:0]        even_load;
  logic [3:0]        odd_load;
  logic [3:0]        queue_write;
  logic [1:0]        refill_bank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      refill_land[i] = refill_valid && refill_bank == 2'(i);
      even_load[i] = even_valid && even_bank == 2'(i);
      odd_load[i] = odd_valid && odd_bank == 2'(i);
      queue_write[i] = drain && drain_bank == 2'(i);
      head_room[i] = !head_full[i];
      head_empty[i] = !head_valid[i];
      queue_idle[i] = queue_empty[i] && !refill_land[i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    scheduler_bank u_bank (
      .clk_q           (clk_q),
      .rst_q_n         (rst_q_n),
      .time_limit      (time_limit),
      .write_count     (write_count[i]),
      .arrived_count   (arrived_count[i]),
      .drop_count      (drop_count[i]),
      .pop             (pop[i]),
      .refill_land     (refill_land[i]),
      .refill_entry    (tag_rdata),
      .even_load       (even_load[i]),
      .even_entry      (even_entry),
      .odd_load        (odd_load[i]),
      .odd_entry       (odd_entry),
      .queue_write     (queue_write[i]),
      .refill_launch   (refill_launch[i]),
      .head_valid      (head_valid[i]),
      .head_full       (head_full[i]),
      .head_entry      (head_entry[i]),
      .ready           (ready[i]),
      .due_next        (due_next[i]),
      .queue_empty     (queue_empty[i]),
      .queue_full      (queue_full[i]),
      .refill_need     (refill_need[i]),
      .refill_need_pop (refill_need_pop[i]),
      .read_pointer    (read_pointer[i]),
      .issued_count    (issued_count[i])
    );
  end

  // tag-age order of the heads: earlier[i][j] when head i goes before head j
  logic [3:0][3:0] earlier;

  for (genvar i = 0; i < 4; i++) begin : g_order
    for (genvar j = i + 1; j < 4; j++) begin : g_pair
      logic unused_equal;

      scheduler_precede u_order (
        .first    (head_entry[j][19:4]),
        .second   (head_entry[i][19:4]),
        .precedes (earlier[j][i]),
        .equal    (unused_equal)
      );

      assign earlier[i][j] = !earlier[j][i];
    end

    assign earlier[i][i] = 1'b0;
  end

  // select the eligible head with the smallest due, ties to the lower bank
  logic [3:0] winner;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = ready[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          winner[i] = winner[i] && (!ready[j] || earlier[i][j]);
        end
      end
    end
  end

  always_comb begin
    candidate_valid = (|ready) && !yield;
    candidate_next = 1'b0;
    candidate_due = '0;
    candidate_tag = '0;
    candidate_addr = '0;
    for (int i = 0; i < 4; i++) begin
      candidate_next = candidate_next | (winner[i] & due_next[i]);
      candidate_due = candidate_due | ({16{winner[i]}} & head_entry[i][19:4]);
      candidate_tag = candidate_tag | ({8{winner[i]}} & head_entry[i][33:26]);
      candidate_addr = candidate_addr | ({8{winner[i]}} & {2'(i), head_entry[i][25:20]});
    end
    pop = {4{issue}} & winner;
  end

  // Refill: one tag macro read per clk_q cycle, round robin over the banks that need one.
  // Both outcomes of this edge's issue are arbitrated ahead, so issue only selects.
  function automatic logic [2:0] refill_choice(input logic [3:0] need, input logic [1:0] turn);
    logic [2:0] choice;
    choice = {1'b0, turn};
    for (int k = 3; k >= 0; k--) begin
      if (need[2'(turn + 2'(k))]) begin
        choice = {1'b1, 2'(turn + 2'(k))};
      end
    end
    return choice;
  endfunction

  logic [1:0] refill_turn;
  logic [2:0] choice_hold;
  logic [2:0] choice_issue;
  logic [1:0] refill_pick;
  logic       refill_any;

  always_comb begin
    choice_hold = refill_choice(refill_need, refill_turn);
    choice_issue = refill_choice((refill_need & ~winner) | (refill_need_pop & winner), refill_turn);
    {refill_any, refill_pick} = issue ? choice_issue : choice_hold;
    for (int i = 0; i < 4; i++) begin
      refill_launch[i] = refill_any && refill_pick == 2'(i);
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      refill_valid <= 1'b0;
      refill_bank <= 2'd0;
      refill_turn <= 2'd0;
    end else begin
      refill_valid <= refill_any;
      refill_bank <= refill_pick;
      if (refill_any) begin
        refill_turn <= refill_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    refill_addr <= {refill_pick, read_pointer[refill_pick]};
  end

endmodule
