module response_builder
  import link_pkg::*;
(
  input  logic                  clk_fr,
  input  logic                  rst_fr_n,
  input  logic [15:0]           frame_time,
  input  logic [3:0]            res_valid,
  input  logic [3:0][1:0]       res_slot,
  input  logic [3:0][7:0]       res_tag,
  input  logic [3:0][511:0]     cap_line,
  output logic [7:0][127:0]     place_frame,
  output logic                  ring_write,
  output logic [7:0]            ring_write_addr,
  output logic [7:0][127:0]     ring_write_data,
  output logic [7:0]            next_seq,
  output logic                  group_pending,
  output logic                  group_grow
);

  logic [1:0] phase;
  logic       unused_time;

  assign phase = frame_time[1:0];
  assign unused_time = ^frame_time[15:2];

  // reservations of the current issue, by slot
  logic [3:0][3:0] slot_hit;
  logic [3:0][7:0] slot_tag;
  logic [3:0]      slot_used;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_tag[s] = '0;
      for (int g = 0; g < 4; g++) begin
        slot_hit[s][g] = res_valid[g] && res_slot[g] == 2'(s);
        slot_tag[s] = slot_tag[s] | ({8{slot_hit[s][g]}} & res_tag[g]);
      end
      slot_used[s] = |slot_hit[s];
    end
  end

  // first half: positions 0..3, captured where phase is 0
  logic [3:0][3:0] first_hit;
  logic [3:0][7:0] first_tag;
  logic [3:0]      first_used;

  always_ff @(posedge clk_fr) begin
    if (phase == 2'd0) begin
      first_hit <= slot_hit;
      first_tag <= slot_tag;
    end
    if (!rst_fr_n) begin
      first_hit <= '0;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      first_used[s] = |first_hit[s];
    end
  end

  // second half: positions 4..6, captured where phase is 2
  // slot 3 of this half would be the control word-time, so it is never placed
  logic [2:0][3:0] second_hit;
  logic            take_seq;

  assign take_seq = group_pending || (|slot_used[2:0]);

  always_ff @(posedge clk_fr) begin
    if (phase == 2'd2) begin
      second_hit <= slot_hit[2:0];
    end
    if (!rst_fr_n) begin
      second_hit <= '0;
    end
  end

  // group sequence and stored control fields
  logic [6:0]      group_lines;
  logic [6:0][7:0] group_tags;
  logic [7:0]      group_seq;
  logic            group_sequenced;

  always_ff @(posedge clk_fr) begin
    if (phase == 2'd0) begin
      group_pending <= |slot_used;
    end
    if (phase == 2'd2) begin
      group_pending <= 1'b0;
      group_lines <= {slot_used[2:0], first_used};
      group_tags <= {slot_tag[2:0], first_tag};
      group_seq <= take_seq ? next_seq : 8'h00;
      group_sequenced <= take_seq;
      next_seq <= next_seq + {7'h00, take_seq};
    end
    if (!rst_fr_n) begin
      group_pending <= 1'b0;
      group_lines <= '0;
      group_tags <= '0;
      group_seq <= '0;
      group_sequenced <= 1'b0;
      next_seq <= '0;
    end
  end

  always_comb begin
    group_grow = 1'b0;
    if (phase == 2'd0) begin
      group_grow = |slot_used;
    end
    if (phase == 2'd2) begin
      group_grow = !group_pending && (|slot_used[2:0]);
    end
  end

  // one-hot selects for the next placement edge
  logic [1:0][3:0] place_select;
  logic            place_control;

  always_ff @(posedge clk_fr) begin
    place_control <= 1'b0;
    case (phase)
      2'd0: begin
        place_select <= {4'h0, second_hit[2]};
        place_control <= 1'b1;
      end
      2'd1: place_select <= {first_hit[1], first_hit[0]};
      2'd2: place_select <= {first_hit[3], first_hit[2]};
      default: place_select <= {second_hit[1], second_hit[0]};
    endcase
    if (!rst_fr_n) begin
      place_select <= '0;
      place_control <= 1'b0;
    end
  end

  // control word-time, stored fields only
  logic [255:0] control_stored;
  logic [511:0] control_word;

  assign control_stored = {168'h0, group_tags, group_lines, group_seq, group_sequenced, UP_SYNC};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      control_word[64*k +: 64] = {32'h0, control_stored[32*k +: 32]};
    end
  end

  // line placement
  logic [1:0][511:0] word;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      word[h] = '0;
      for (int g = 0; g < 4; g++) begin
        word[h] = word[h] | ({512{place_select[h][g]}} & cap_line[g]);
      end
    end
    word[1] = word[1] | ({512{place_control}} & control_word);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ring_write_data[k] = {word[1][64*k +: 64], word[0][64*k +: 64]};
    end
  end

  always_ff @(posedge clk_fr) begin
    place_frame <= ring_write_data;
  end

  // the ring is written with the frame being placed, an edge before it leaves, so the last
  // write before a rewind never meets the first replay read
  // the first frame of a group is written before its sequence number is registered
  always_comb begin
    if (phase == 2'd2) begin
      ring_write = take_seq;
      ring_write_addr = {next_seq[5:0], 2'd0};
    end else begin
      ring_write = group_sequenced;
      ring_write_addr = {group_seq[5:0], phase + 2'd2};
    end
  end

endmodule
