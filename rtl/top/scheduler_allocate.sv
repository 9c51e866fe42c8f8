module scheduler_allocate (
  input  logic [3:0]       candidate_valid,
  input  logic [3:0]       candidate_next,
  input  logic [3:0][15:0] candidate_due,
  input  logic             control_last,
  output logic [3:0]       place,
  output logic [3:0][1:0]  slot
);

  // Candidates due at or before I+8 may take any line word-time of the window. A candidate
  // due at I+10 (due next) is held to I+10 or later, so a lone read is never placed early.
  logic [3:0] due_now;
  logic [3:0] due_next;

  assign due_now = candidate_valid & ~candidate_next;
  assign due_next = candidate_valid & candidate_next;

  // order among groups: ahead[h][g] when group h goes ahead of group g
  logic [3:0][3:0] ahead;

  for (genvar h = 0; h < 4; h++) begin : g_order
    for (genvar g = h + 1; g < 4; g++) begin : g_pair
      logic unused_equal;

      scheduler_precede u_order (
        .first    (candidate_due[g]),
        .second   (candidate_due[h]),
        .precedes (ahead[g][h]),
        .equal    (unused_equal)
      );

      assign ahead[h][g] = !ahead[g][h];
    end

    assign ahead[h][h] = 1'b0;
  end

  // word-time index within the window: rank among the due-now candidates, or after them
  logic [2:0]      now_count;
  logic [2:0]      next_base;
  logic [2:0]      line_slots;
  logic [3:0][1:0] now_rank;
  logic [3:0][1:0] next_rank;
  logic [3:0][2:0] index;

  always_comb begin
    now_count = 3'(due_now[0]) + 3'(due_now[1]) + 3'(due_now[2]) + 3'(due_now[3]);
    next_base = now_count > 3'd2 ? now_count : 3'd2;
    line_slots = control_last ? 3'd3 : 3'd4;
    for (int g = 0; g < 4; g++) begin
      now_rank[g] = '0;
      next_rank[g] = '0;
      for (int h = 0; h < 4; h++) begin
        now_rank[g] = now_rank[g] + 2'(due_now[h] & ahead[h][g]);
        if (h < g) begin
          next_rank[g] = next_rank[g] + 2'(due_next[h]);
        end
      end
      index[g] = due_now[g] ? {1'b0, now_rank[g]} : next_base + {1'b0, next_rank[g]};
      place[g] = candidate_valid[g] && index[g] < line_slots;
      slot[g] = index[g][1:0];
    end
  end

endmodule
