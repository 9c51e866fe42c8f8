module scheduler_staging #(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic             clk_fr,
  input  logic             rst_fr_n,
  input  logic             rst_q_fr_n,
  input  logic             write_slot_next,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][7:0]  rd_tag,
  input  logic [3:0][9:0]  rd_line,
  input  logic [3:0][15:0] rd_due,
  input  logic [3:0][3:0]  rd_wstamp,
  input  logic [3:0]       head_room,
  input  logic [3:0]       head_empty,
  input  logic [3:0]       queue_idle,
  input  logic [3:0]       queue_full,
  output logic             even_valid,
  output logic [1:0]       even_bank,
  output logic [33:0]      even_entry,
  output logic             odd_valid,
  output logic [1:0]       odd_bank,
  output logic [33:0]      odd_entry,
  output logic             drain,
  output logic [1:0]       drain_bank,
  output logic [6:0]       drain_addr,
  output logic [33:0]      drain_entry,
  output logic [3:0][3:0]  drop_count,
  output logic             over_credit,
  output logic [5:0]       rd_credit
);

  // word: bank in group [35:34], then the tag macro entry
  logic [15:0][35:0] entry_word;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [4:0]        occupancy;
  logic [3:0][4:0]   bank_waiting;
  logic [3:0][4:0]   queue_pointer;
  logic              run;

  assign run = rst_q_fr_n;

  // reads of this group in the frame
  logic [3:0]        arriving;
  logic [3:0][1:0]   slot_bank;
  logic [3:0][35:0]  slot_word;
  logic [2:0]        arrival_count;
  logic [3:0]        over;

  always_comb begin
    arrival_count = '0;
    for (int s = 0; s < 4; s++) begin
      arriving[s] = rd_valid[s] && rd_line[s][1:0] == GROUP;
      slot_bank[s] = rd_line[s][3:2];
      slot_word[s] = {rd_line[s][3:2], rd_tag[s], rd_line[s][9:4], rd_due[s], rd_wstamp[s]};
      over[s] = arriving[s] && ({2'd0, occupancy} + {4'd0, arrival_count}) >= 7'd16;
      arrival_count = arrival_count + {2'd0, arriving[s]};
    end
  end

  // Head bypass: the first read of the frame whose bank holds nothing in staging or in the
  // macro goes straight to a free head. Reads of a frame ending at a clk_q edge load the head
  // at that edge; the others wait one clk_fr cycle in the even register.
  logic [3:0]  bank_open;
  logic [3:0]  bypass;
  logic [3:0]  stage;
  logic        bypass_found;
  logic [35:0] bypass_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = queue_idle[b] && bank_waiting[b] == 5'd0;
      if (even_valid && even_bank == 2'(b)) begin
        bank_open[b] = bank_open[b] && head_empty[b];
      end else begin
        bank_open[b] = bank_open[b] && head_room[b];
      end
    end
    bypass_found = 1'b0;
    bypass_word = '0;
    for (int s = 0; s < 4; s++) begin
      bypass[s] = arriving[s] && !over[s] && bank_open[slot_bank[s]] && !bypass_found;
      stage[s] = arriving[s] && !over[s] && !bypass[s];
      bypass_found = bypass_found | bypass[s];
      bypass_word = bypass_word | ({36{bypass[s]}} & slot_word[s]);
    end
  end

  assign odd_valid = run && write_slot_next && bypass_found;
  assign odd_bank = bypass_word[35:34];
  assign odd_entry = bypass_word[33:0];

  // staging write: up to four words, spread over four lanes by entry index
  logic [3:0][1:0]  stage_index;
  logic [2:0]       stage_count;
  logic [3:0][35:0] lane_word;
  logic [15:0]      load;
  logic [3:0]       offset;
  logic [1:0]       lane;

  always_comb begin
    stage_count = '0;
    for (int s = 0; s < 4; s++) begin
      stage_index[s] = stage_count[1:0];
      stage_count = stage_count + {2'd0, stage[s]};
    end
    lane_word = '0;
    lane = '0;
    for (int s = 0; s < 4; s++) begin
      lane = write_pointer[1:0] + stage_index[s];
      for (int j = 0; j < 4; j++) begin
        if (stage[s] && lane == 2'(j)) begin
          lane_word[j] = lane_word[j] | slot_word[s];
        end
      end
    end
    offset = '0;
    for (int e = 0; e < 16; e++) begin
      offset = 4'(e) - write_pointer;
      load[e] = run && {1'b0, offset} < {2'd0, stage_count};
    end
  end

  // drain into the tag macro at the write slot
  logic [35:0]     head_word;
  logic [3:0][2:0] staged_to;
  logic [3:0]      drained_from;
  logic [3:0][3:0] dropped;

  always_comb begin
    head_word = entry_word[read_pointer];
    drain_bank = head_word[35:34];
    drain_entry = head_word[33:0];
    drain = run && write_slot_next && occupancy != 5'd0 && !queue_full[drain_bank];
    drain_addr = {drain_bank, queue_pointer[drain_bank]};
    for (int b = 0; b < 4; b++) begin
      staged_to[b] = '0;
      dropped[b] = '0;
      drained_from[b] = drain && drain_bank == 2'(b);
    end
    for (int s = 0; s < 4; s++) begin
      staged_to[slot_bank[s]] = staged_to[slot_bank[s]] + {2'd0, stage[s]};
      dropped[slot_bank[s]] = dropped[slot_bank[s]] + {3'd0, over[s] && run};
    end
  end

  always_ff @(posedge clk_fr) begin
    for (int e = 0; e < 16; e++) begin
      if (load[e]) begin
        entry_word[e] <= lane_word[e[1:0]];
      end
    end
    even_bank <= bypass_word[35:34];
    even_entry <= bypass_word[33:0];
  end

  always_ff @(posedge clk_fr) begin
    if (!run) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      bank_waiting <= '0;
      queue_pointer <= '0;
      even_valid <= 1'b0;
      drop_count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, stage_count};
      read_pointer <= read_pointer + {3'd0, drain};
      occupancy <= occupancy + {2'd0, stage_count} - {4'd0, drain};
      for (int b = 0; b < 4; b++) begin
        bank_waiting[b] <= bank_waiting[b] + {2'd0, staged_to[b]} - {4'd0, drained_from[b]};
        queue_pointer[b] <= queue_pointer[b] + {4'd0, drained_from[b]};
      end
      even_valid <= !write_slot_next && bypass_found;
      // the clk_q side takes the count at each write-slot edge
      for (int b = 0; b < 4; b++) begin
        if (write_slot_next) begin
          drop_count[b] <= dropped[b];
        end else begin
          drop_count[b] <= drop_count[b] + dropped[b];
        end
      end
    end
  end

  // read credits: returned when a read leaves staging or bypasses it, and on a flush
  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      rd_credit <= '0;
    end else if (!run) begin
      rd_credit <= rd_credit + {1'b0, occupancy} + {3'd0, arrival_count};
    end else begin
      rd_credit <= rd_credit + {5'd0, drain} + {5'd0, bypass_found};
    end
  end

  assign over_credit = run && (|over);

endmodule
