module clock_reset (
  input  logic        clk_ln_in,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        rst_ln_n,
  input  logic        rst_fr_n,
  input  logic        rst_q_n,
  output logic        clk_ln,
  output logic        clk_fr,
  output logic        clk_q,
  output logic        rst_ln_sync_n,
  output logic        rst_fr_sync_n,
  output logic        rst_q_sync_n,
  output logic        rst_q_fr_n,
  output logic [15:0] frame_time
);

  logic clk_root;
  logic div_fr;
  logic div_q;
  logic fr_divided;
  logic q_divided;
  logic scan_fr;
  logic scan_q;

  // clock root and trunk
  clock_mux u_mux_ln (
    .clk_a   (clk_ln_in),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  clock_delay u_delay_ln (
    .clk_in  (clk_root),
    .clk_out (clk_ln)
  );

  // divided clocks
  clock_buffer u_buffer_fr (
    .clk_in  (div_fr),
    .clk_out (fr_divided)
  );

  clock_buffer u_buffer_q (
    .clk_in  (div_q),
    .clk_out (q_divided)
  );

  clock_delay u_delay_scan_fr (
    .clk_in  (scan_clk),
    .clk_out (scan_fr)
  );

  clock_delay u_delay_scan_q (
    .clk_in  (scan_clk),
    .clk_out (scan_q)
  );

  clock_mux u_mux_fr (
    .clk_a   (fr_divided),
    .clk_b   (scan_fr),
    .select  (scan_mode),
    .clk_out (clk_fr)
  );

  clock_mux u_mux_q (
    .clk_a   (q_divided),
    .clk_b   (scan_q),
    .select  (scan_mode),
    .clk_out (clk_q)
  );

  // reset inputs
  logic [1:0] ln_capture;
  logic [1:0] fr_capture;
  logic [1:0] q_capture;

  always_ff @(posedge clk_ln) begin
    ln_capture <= {ln_capture[0], rst_ln_n};
    fr_capture <= {fr_capture[0], rst_fr_n};
    q_capture  <= {q_capture[0], rst_q_n};
  end

  logic block;
  logic fr_request;
  logic q_request;

  assign block      = !ln_capture[1];
  assign fr_request = block || !fr_capture[1];
  assign q_request  = fr_request || !q_capture[1];

  // request history, so that the slower clocks see a one-cycle request
  logic [2:0] block_history;
  logic       fr_history;
  logic [2:0] q_history;

  always_ff @(posedge clk_ln) begin
    block_history <= {block_history[1:0], block};
    fr_history    <= fr_request;
    q_history     <= {q_history[1:0], q_request};
  end

  logic block_q_held;
  logic fr_held;
  logic q_held;

  assign block_q_held  = block || (|block_history);
  assign fr_held       = fr_request || fr_history;
  assign q_held        = q_request || (|q_history);

  // divider
  logic divider_run;

  assign divider_run = !block || block_history[0];

  // The clear sits in the else branch on purpose: an unknown first-cycle flag after
  // power-up then clears the divider in four-state simulation instead of leaving it unknown.
  always_ff @(posedge clk_root) begin
    if (divider_run) begin
      div_fr <= !div_fr;
      div_q  <= div_q ^ !div_fr;
    end else begin
      div_fr <= 1'b0;
      div_q  <= 1'b0;
    end
  end

  // clk_ln domain reset
  always_ff @(posedge clk_ln) begin
    rst_ln_sync_n <= !(block || block_history[0] || block_history[1]);
  end

  // clk_fr domain reset
  logic [1:0] fr_hold;

  always_ff @(posedge clk_fr) begin
    fr_hold       <= {fr_hold[0], fr_held};
    rst_fr_sync_n <= !(fr_held || (|fr_hold));
  end

  // clk_q domain reset
  logic [1:0] q_hold;
  logic       q_reset_next;

  assign q_reset_next = q_held || (|q_hold);

  always_ff @(posedge clk_q) begin
    q_hold       <= {q_hold[0], q_held};
    rst_q_sync_n <= !q_reset_next;
  end

  // slot phase: the clk_fr copy of a clk_q toggle differs from it in write-slot cycles
  logic frame_reset;
  logic q_toggle;
  logic q_toggle_fr;
  logic write_slot;

  always_ff @(posedge clk_q) begin
    frame_reset <= block_q_held;
    if (frame_reset) begin
      q_toggle <= 1'b0;
    end else begin
      q_toggle <= !q_toggle;
    end
  end

  always_ff @(posedge clk_fr) begin
    q_toggle_fr <= q_toggle;
  end

  assign write_slot = q_toggle ^ q_toggle_fr;

  // clk_fr copy of the clk_q domain reset: released with it, asserted with it or one cycle early
  always_ff @(posedge clk_fr) begin
    if (write_slot) begin
      rst_q_fr_n <= rst_q_sync_n && !q_reset_next;
    end else begin
      rst_q_fr_n <= !q_reset_next;
    end
  end

  // frame time, released on a clk_q edge so that it is even in write-slot cycles
  always_ff @(posedge clk_fr) begin
    if (frame_reset) begin
      frame_time <= '0;
    end else begin
      frame_time <= frame_time + 16'd1;
    end
  end

endmodule
