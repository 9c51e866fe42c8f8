module scheduler_bank (
  input  logic        clk_q,
  input  logic        rst_q_n,
  input  logic [15:0] time_limit,
  input  logic [3:0]  write_count,
  input  logic [5:0]  arrived_count,
  input  logic [3:0]  drop_count,
  input  logic        pop,
  input  logic        refill_land,
  input  logic [33:0] refill_entry,
  input  logic        even_load,
  input  logic [33:0] even_entry,
  input  logic        odd_load,
  input  logic [33:0] odd_entry,
  input  logic        queue_write,
  input  logic        refill_launch,
  output logic        head_valid,
  output logic        head_full,
  output logic [33:0] head_entry,
  output logic        ready,
  output logic        due_next,
  output logic        queue_empty,
  output logic        queue_full,
  output logic        refill_need,
  output logic        refill_need_pop,
  output logic [4:0]  read_pointer,
  output logic [5:0]  issued_count
);

  // entry: tag [33:26], line in bank [25:20], due [19:4], write stamp [3:0]
  logic        valid_0;
  logic        valid_1;
  logic [33:0] head_0;
  logic [33:0] head_1;
  logic [5:0]  queue_count;

  assign head_valid = valid_0;
  assign head_full = valid_1;
  assign head_entry = head_0;
  assign queue_empty = queue_count == 6'd0;
  assign queue_full = queue_count[5];

  // eligibility of the oldest head
  logic        time_early;
  logic [3:0]  write_gap;
  logic        write_ready;

  // A read may wait long after its due time, so due is compared half-range modulo 2^16.
  scheduler_precede u_due (
    .first    (time_limit),
    .second   (head_0[19:4]),
    .precedes (time_early),
    .equal    (due_next)
  );

  // The write gap is 0, 1 or 2 while a read waits, because later writes of the bank wait for it.
  always_comb begin
    write_gap = head_0[3:0] - write_count;
    write_ready = write_gap == 4'd0 || write_gap[3];
    ready = valid_0 && !time_early && write_ready;
  end

  // incoming entries in arrival order
  logic        first_valid;
  logic [33:0] first_entry;
  logic        second_valid;

  always_comb begin
    first_valid = refill_land || even_load || odd_load;
    if (refill_land) begin
      first_entry = refill_entry;
    end else if (even_load) begin
      first_entry = even_entry;
    end else begin
      first_entry = odd_entry;
    end
    second_valid = even_load && odd_load;
  end

  // head registers, oldest in head_0
  always_ff @(posedge clk_q) begin
    if (pop) begin
      if (valid_1) begin
        head_0 <= head_1;
        head_1 <= first_entry;
      end else begin
        head_0 <= first_entry;
        head_1 <= odd_entry;
      end
    end else if (!valid_0) begin
      head_0 <= first_entry;
      head_1 <= odd_entry;
    end else if (!valid_1) begin
      head_1 <= first_entry;
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
    end else if (pop && valid_1) begin
      valid_0 <= 1'b1;
      valid_1 <= first_valid;
    end else if (pop || !valid_0) begin
      valid_0 <= first_valid;
      valid_1 <= second_valid;
    end else if (!valid_1) begin
      valid_1 <= first_valid;
    end
  end

  // refill when the heads will have room at the next edge, with or without a pop here
  always_comb begin
    refill_need = !queue_empty && !valid_1 && !(valid_0 && refill_land);
    refill_need_pop = !queue_empty && !(valid_1 && refill_land);
  end

  // queue in the tag macro; refill_launch arrives late, so it only selects
  logic [5:0] count_kept;
  logic [5:0] count_taken;
  logic [4:0] pointer_next;

  always_comb begin
    count_kept = queue_count + {5'd0, queue_write};
    count_taken = count_kept - 6'd1;
    pointer_next = read_pointer + 5'd1;
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      queue_count <= 6'd0;
      read_pointer <= 5'd0;
    end else if (refill_launch) begin
      queue_count <= count_taken;
      read_pointer <= pointer_next;
    end else begin
      queue_count <= count_kept;
    end
  end

  // reads issued or dropped; a reset counts every arrived read as done
  logic [5:0] issued_kept;
  logic [5:0] issued_popped;

  always_comb begin
    issued_kept = issued_count + {2'd0, drop_count};
    issued_popped = issued_kept + 6'd1;
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      issued_count <= arrived_count;
    end else if (pop) begin
      issued_count <= issued_popped;
    end else begin
      issued_count <= issued_kept;
    end
  end

endmodule
