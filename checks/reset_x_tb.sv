`timescale 1ns/1ps

module reset_x_tb;

  // clk_ln cycles from a reset's release to known outputs
  localparam int SETTLE = 16;
  localparam int ASSERTED = 8;
  localparam int WATCHED = 400;

  // A constant word never holds the alignment marker, so the lanes stay unlocked and the
  // outputs depend on reset alone.
  localparam logic [63:0] IDLE_WORD = 64'h0;

  logic       clk_ln;
  logic       rst_ln_n;
  logic       rst_fr_n;
  logic       rst_q_n;
  wire [63:0] tx_data[8];
  wire [7:0]  scan_out;

  link_bank dut (
    .clk_ln    (clk_ln),
    .rx_data_0 (IDLE_WORD),
    .rx_data_1 (IDLE_WORD),
    .rx_data_2 (IDLE_WORD),
    .rx_data_3 (IDLE_WORD),
    .rx_data_4 (IDLE_WORD),
    .rx_data_5 (IDLE_WORD),
    .rx_data_6 (IDLE_WORD),
    .rx_data_7 (IDLE_WORD),
    .tx_data_0 (tx_data[0]),
    .tx_data_1 (tx_data[1]),
    .tx_data_2 (tx_data[2]),
    .tx_data_3 (tx_data[3]),
    .tx_data_4 (tx_data[4]),
    .tx_data_5 (tx_data[5]),
    .tx_data_6 (tx_data[6]),
    .tx_data_7 (tx_data[7]),
    .rst_ln_n  (rst_ln_n),
    .rst_fr_n  (rst_fr_n),
    .rst_q_n   (rst_q_n),
    .scan_clk  (1'b0),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  initial begin
    clk_ln = 1'b0;
    forever #0.5 clk_ln = ~clk_ln;
  end

  // outputs sampled at mid-cycle, from SETTLE cycles after each release
  int cycle;
  int quiet_from;
  int checked;
  int unknown;
  int last_unknown;

  // The count of scheduler-only resets stands in every control word (lane 3, bits 7:4), which
  // lane 0 marks with the sync pattern. Descrambling x^58 + x^39 + 1 needs the word before.
  logic [63:0] previous[2];
  logic [63:0] plain[2];
  logic [3:0]  scheduler_resets;

  always @(negedge clk_ln) begin
    cycle++;
    if ($isunknown({tx_data[0], tx_data[1], tx_data[2], tx_data[3], tx_data[4], tx_data[5], tx_data[6],
                    tx_data[7], scan_out}))
      last_unknown = cycle;

    foreach (plain[index]) begin
      logic [127:0] history;
      history = {tx_data[3 * index], previous[index]};
      plain[index] = history[127:64] ^ history[88:25] ^ history[69:6];
      previous[index] = tx_data[3 * index];
    end
    if (plain[0][15:0] == link_pkg::UP_SYNC)
      scheduler_resets = plain[1][7:4];

    if (cycle >= quiet_from) begin
      checked++;
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(tx_data[lane])) begin
          if (unknown < 10)
            $display("cycle %0d: tx_data_%0d = %h", cycle, lane, tx_data[lane]);
          unknown++;
        end
      end
      if ($isunknown(scan_out)) begin
        if (unknown < 10)
          $display("cycle %0d: scan_out = %b", cycle, scan_out);
        unknown++;
      end
    end
  end

  // inputs change 200 ps after a clk_ln edge
  task automatic drive(logic ln, logic fr, logic q);
    @(posedge clk_ln);
    #0.2;
    rst_ln_n = ln;
    rst_fr_n = fr;
    rst_q_n = q;
  endtask

  task automatic release_all(int length, string what);
    int released;

    repeat (length - 1)
      @(posedge clk_ln);
    drive(1'b1, 1'b1, 1'b1);
    released = cycle;
    quiet_from = released + SETTLE;
    repeat (WATCHED)
      @(posedge clk_ln);
    if (last_unknown < released)
      $display("%s: released at cycle %0d, outputs known throughout", what, released);
    else if (last_unknown < cycle)
      $display("%s: released at cycle %0d, outputs known from cycle %0d", what, released, last_unknown + 1);
    else
      $display("%s: released at cycle %0d, outputs still unknown at cycle %0d", what, released, cycle);
  endtask

  // one reset input alone, for one clk_ln cycle
  task automatic pulse(logic ln, logic fr, logic q, string what);
    quiet_from = 1 << 30;
    drive(ln, fr, q);
    release_all(1, what);
  endtask

  initial begin
    logic [3:0] counted;
    int failures;

    quiet_from = 1 << 30;
    rst_ln_n = 1'b0;
    rst_fr_n = 1'b0;
    rst_q_n = 1'b0;

    // all three together, released on one edge
    release_all(ASSERTED, "all resets");

    // each alone
    pulse(1'b0, 1'b1, 1'b1, "rst_ln_n pulse");
    pulse(1'b1, 1'b0, 1'b1, "rst_fr_n pulse");
    counted = scheduler_resets;
    pulse(1'b1, 1'b1, 1'b0, "rst_q_n pulse");

    failures = 0;
    if (unknown != 0 || checked == 0) begin
      $display("%0d unknown outputs in %0d cycles", unknown, checked);
      failures++;
    end
    if ($isunknown(counted)) begin
      $display("no control word seen on tx_data_0");
      failures++;
    end else if (scheduler_resets !== counted + 4'd1) begin
      $display("the rst_q_n pulse was not counted: %0d scheduler resets before, %0d after", counted, scheduler_resets);
      failures++;
    end
    if (failures != 0)
      $error("RESET FAIL");
    else
      $display("RESET PASS: outputs known in %0d cycles from %0d cycles after each release, rst_q_n pulse counted (%0d to %0d)",
               checked, SETTLE, counted, scheduler_resets);
    $finish;
  end

endmodule
