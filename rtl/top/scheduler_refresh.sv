module scheduler_refresh (
  input  logic        clk_q,
  input  logic        rst_q_n,
  input  logic [15:0] cfg_refresh_interval,
  input  logic [7:0]  cfg_refresh_stall,
  output logic        stall
);

  // clk_q copies of the clk_fr configuration registers
  logic [15:0] interval;
  logic [7:0]  stall_length;

  always_ff @(posedge clk_q) begin
    interval <= cfg_refresh_interval;
    stall_length <= cfg_refresh_stall;
  end

  // interval counter and stall countdown
  logic [15:0] count;
  logic [7:0]  stall_left;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      count <= '0;
      stall_left <= '0;
    end else if (interval == 16'd0) begin
      count <= '0;
      stall_left <= '0;
    end else if (count >= interval - 16'd1) begin
      count <= '0;
      stall_left <= stall_length;
    end else begin
      count <= count + 16'd1;
      if (stall_left != 8'd0) begin
        stall_left <= stall_left - 8'd1;
      end
    end
  end

  assign stall = stall_left != 8'd0;

endmodule
