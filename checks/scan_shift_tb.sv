`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 1;

  localparam int COMPARED = 64;

  logic              scan_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // the lane has no shift clock of its own, so both its clocks take scan_clk
`ifdef SCAN_LANE
  lane dut (
    .clk_ln   (scan_clock),
    .clk_fr   (scan_clock),
    .rst_ln_n (1'b1),
    .rst_fr_n (1'b1),
    .rx_data  (64'd0),
    .rx_frame (),
    .rx_crc   (),
    .rx_valid (),
    .rx_lock  (),
    .rx_marker(),
    .rx_phase (),
    .rx_pad   (1'b0),
    .rx_start (1'b0),
    .tx_frame (128'd0),
    .tx_last  (1'b0),
    .tx_data  (),
    .scan_in  (scan_in),
    .scan_en  (1'b1),
    .scan_out (scan_out)
  );
`else
  // clk_ln keeps running while shifting, as a SerDes may drive it, so that the forwarded
  // clocks are seen held low by scan_mode and not merely by a quiet clk_ln
  logic       lane_clock = 1'b0;
  wire [15:0] forwarded;

  always #0.5 lane_clock = !lane_clock;

  link_bank dut (
    .clk_ln    (lane_clock),
    .rx_data_0 (64'd0),
    .rx_data_1 (64'd0),
    .rx_data_2 (64'd0),
    .rx_data_3 (64'd0),
    .rx_data_4 (64'd0),
    .rx_data_5 (64'd0),
    .rx_data_6 (64'd0),
    .rx_data_7 (64'd0),
    .tx_data_0 (),
    .tx_data_1 (),
    .tx_data_2 (),
    .tx_data_3 (),
    .tx_data_4 (),
    .tx_data_5 (),
    .tx_data_6 (),
    .tx_data_7 (),
    .rx_clk_0  (forwarded[0]),
    .rx_clk_1  (forwarded[1]),
    .rx_clk_2  (forwarded[2]),
    .rx_clk_3  (forwarded[3]),
    .rx_clk_4  (forwarded[4]),
    .rx_clk_5  (forwarded[5]),
    .rx_clk_6  (forwarded[6]),
    .rx_clk_7  (forwarded[7]),
    .tx_clk_0  (forwarded[8]),
    .tx_clk_1  (forwarded[9]),
    .tx_clk_2  (forwarded[10]),
    .tx_clk_3  (forwarded[11]),
    .tx_clk_4  (forwarded[12]),
    .tx_clk_5  (forwarded[13]),
    .tx_clk_6  (forwarded[14]),
    .tx_clk_7  (forwarded[15]),
    .rst_ln_n  (1'b1),
    .rst_fr_n  (1'b1),
    .rst_q_n   (1'b1),
    .scan_clk  (scan_clock),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int cycles;
  int flops;
  int forwarded_samples;
  int forwarded_high;

  // forwarded clocks, sampled in every half period of clk_ln while shifting
`ifndef SCAN_LANE
  always @(lane_clock) begin
    #0.25;
    forwarded_samples++;
    if (forwarded !== 16'd0)
      forwarded_high++;
  end
`endif
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];
  int length[CHAINS];
  bit inverted[CHAINS];

  // one pseudo-random sequence per chain
  // Any 31 bits in a row occur once in the period of x^31 + x^28 + 1, so a match of the last
  // 64 bits fixes the delay.
  function automatic bit [30:0] advance(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // delay at which a chain's output repeats its input, or 0
  function automatic int find_delay(int chain, output bit invert);
    for (int delay = 1; delay <= cycles - COMPARED; delay++) begin
      bit matched;
      invert = seen[cycles - 1][chain] ^ sent[cycles - 1 - delay][chain];
      matched = 1'b1;
      for (int t = cycles - COMPARED; t < cycles && matched; t++)
        matched = (seen[t][chain] ^ invert) == sent[t - delay][chain];
      if (matched) begin
        for (int t = delay; t < cycles; t++) begin
          if ((seen[t][chain] ^ invert) != sent[t - delay][chain])
            return 0;
        end
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    bit [30:0] state[CHAINS];
    int total;
    int failures;

    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "scan shift: +flops=N is missing");
    cycles = flops + COMPARED;
    sent = new[cycles];
    seen = new[cycles];
    for (int k = 0; k < CHAINS; k++)
      state[k] = 31'h1234567 + 31'(k) * 31'h0f0f1;

    // shift, sampling each output before the edge
    scan_clock = 1'b0;
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = advance(state[k]);
        scan_in[k] = state[k][0];
      end
      sent[t] = scan_in;
      #4 seen[t] = scan_out;
      #1 scan_clock = 1'b1;
      #5 scan_clock = 1'b0;
    end

    // every flop on exactly one chain
    total = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = find_delay(k, inverted[k]);
      if (length[k] == 0) begin
        $display("chain %0d: the input sequence does not come out intact", k);
        failures++;
      end else begin
        if (inverted[k])
          $display("chain %0d: %0d flops, output inverted", k, length[k]);
        else
          $display("chain %0d: %0d flops, output true", k, length[k]);
      end
      total += length[k];
    end
    if (failures == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end

`ifndef SCAN_LANE
    if (forwarded_samples == 0 || forwarded_high != 0) begin
      $display("forwarded clocks: not low in %0d of %0d samples", forwarded_high, forwarded_samples);
      failures++;
    end else begin
      $display("forwarded clocks: low in all %0d samples", forwarded_samples);
    end
`endif

    if (failures != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
