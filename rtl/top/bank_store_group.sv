module bank_store_group (
  input  logic              clk_fr,
  input  logic              rst_fr_n,
  input  logic              scan_en,
  input  logic              write_slot,
  input  logic              load_valid,
  input  logic [7:0]        load_address,
  input  logic [5:0]        load_rstamp,
  input  logic [511:0]      load_data,
  input  logic [3:0][5:0]   rd_arrived,
  input  logic [3:0][5:0]   rd_issued,
  input  logic              iss_valid,
  input  logic [7:0]        iss_addr,
  output logic              sram_ce,
  output logic              sram_we,
  output logic [7:0]        sram_addr,
  output logic [511:0]      sram_wdata,
  input  logic [511:0]      sram_rdata,
  output logic [3:0][3:0]   wr_done,
  output logic [3:0]        wr_credit,
  output logic              wr_backlog,
  output logic [511:0]      cap_line
);

  logic [1:0]        slot_valid;
  logic [1:0]        slot_eligible;
  logic              older;
  logic [7:0]        slot_address_0;
  logic [7:0]        slot_address_1;
  logic [5:0]        slot_rstamp_0;
  logic [5:0]        slot_rstamp_1;
  logic [511:0]      slot_data_0;
  logic [511:0]      slot_data_1;
  logic [1:0][7:0]   slot_address;
  logic [1:0][5:0]   slot_rstamp;
  logic [1:0][511:0] slot_data;
  logic              read_done;

  // The issue count has reached a write's stamp when it lies between the stamp and the
  // arrival count. A plain half-range compare fails, because up to about 50 reads of one
  // bank can be outstanding and rst_q moves the issue count past the stamp in one step.
  function automatic logic stamp_reached(input logic [5:0] stamp, input logic [5:0] issued, input logic [5:0] arrived);
    logic [5:0] issued_since;
    logic [5:0] arrived_since;
    issued_since = issued - stamp;
    arrived_since = arrived - stamp;
    return issued_since <= arrived_since;
  endfunction

  logic [1:0] slot_reached;
  logic       load_reached;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_reached[k] = stamp_reached(slot_rstamp[k], rd_issued[slot_address[k][7:6]], rd_arrived[slot_address[k][7:6]]);
    end
    load_reached = stamp_reached(load_rstamp, rd_issued[load_address[7:6]], rd_arrived[load_address[7:6]]);
  end

  // slot use at the next edge
  logic [1:0] slot_ready;
  logic       pick;
  logic       read_now;
  logic       write_now;

  always_comb begin
    slot_ready = slot_valid & slot_eligible;
    pick = slot_ready[older] ? older : ~older;
    read_now = iss_valid & ~write_slot;
    write_now = (|slot_ready) & ~read_now;
    sram_ce = rst_fr_n & (read_now | write_now);
    sram_we = write_now;
    sram_addr = read_now ? iss_addr : slot_address[pick];
    sram_wdata = slot_data[pick];
  end

  assign wr_backlog = &slot_ready;

  // arrival
  // A write always finds a free slot, because the decoder drops writes over credit.
  logic load_slot;

  assign load_slot = slot_valid[0];

  // writes done per bank
  logic [3:0] done_increment;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      done_increment[i] = write_now && slot_address[pick][7:6] == 2'(i);
    end
  end

  // buffer control
  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      slot_valid <= '0;
      slot_eligible <= '0;
      older <= 1'b0;
      read_done <= 1'b0;
      wr_done <= '0;
      wr_credit <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (write_now && pick == 1'(k)) begin
          slot_valid[k] <= 1'b0;
        end
        if (load_valid && load_slot == 1'(k)) begin
          slot_valid[k] <= 1'b1;
          slot_eligible[k] <= load_reached;
        end else begin
          slot_eligible[k] <= slot_valid[k] & (slot_eligible[k] | slot_reached[k]);
        end
      end
      if (load_valid) begin
        older <= ~load_slot;
      end

      read_done <= read_now;

      for (int i = 0; i < 4; i++) begin
        wr_done[i] <= wr_done[i] + {3'd0, done_increment[i]};
      end
      wr_credit <= wr_credit + {3'd0, write_now};
    end
  end

  // buffer data on gated clocks
  logic [1:0] load_clock;

  clock_gate u_gate_slot_0 (
    .clk         (clk_fr),
    .enable      (load_valid & ~load_slot),
    .test_enable (scan_en),
    .gclk        (load_clock[0])
  );

  clock_gate u_gate_slot_1 (
    .clk         (clk_fr),
    .enable      (load_valid & load_slot),
    .test_enable (scan_en),
    .gclk        (load_clock[1])
  );

  always_ff @(posedge load_clock[0]) begin
    slot_address_0 <= load_address;
    slot_rstamp_0 <= load_rstamp;
    slot_data_0 <= load_data;
  end

  always_ff @(posedge load_clock[1]) begin
    slot_address_1 <= load_address;
    slot_rstamp_1 <= load_rstamp;
    slot_data_1 <= load_data;
  end

  assign slot_address = {slot_address_1, slot_address_0};
  assign slot_rstamp = {slot_rstamp_1, slot_rstamp_0};
  assign slot_data = {slot_data_1, slot_data_0};

  // capture in the cycle after the read, since rdata is unknown after any other edge
  logic capture_clock;

  clock_gate u_gate_capture (
    .clk         (clk_fr),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    cap_line <= sram_rdata;
  end

endmodule
