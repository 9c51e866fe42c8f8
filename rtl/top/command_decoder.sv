module command_decoder (
  input  logic              clk_fr,
  input  logic              rst_fr_n,
  input  logic [15:0]       frame_time,
  input  logic              fr_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1023:0]     fr_frame,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]        rd_valid,
  output logic [3:0][7:0]   rd_tag,
  output logic [3:0][9:0]   rd_line,
  output logic [3:0][15:0]  rd_due,
  output logic [3:0][3:0]   rd_wstamp,
  output logic [15:0][5:0]  rd_arrived,
  output logic              wr_valid,
  output logic [9:0]        wr_line,
  output logic [511:0]      wr_data,
  output logic [5:0]        wr_rstamp,
  input  logic [3:0][3:0]   wr_credit,
  output logic              credit_error,
  output logic [15:0]       cfg_refresh_interval,
  output logic [7:0]        cfg_refresh_stall
);

  logic [15:0][7:0] bank_latency;
  logic [15:0][3:0] wr_arrived;
  logic [3:0][3:0]  wr_forwarded;

  // frame fields
  logic [3:0]       read_valid;
  logic [3:0][7:0]  read_tag;
  logic [3:0][9:0]  read_line;
  logic [3:0][3:0]  read_bank;
  logic             write_valid;
  logic [9:0]       write_line;
  logic [3:0]       write_bank;
  logic [1:0]       write_group;
  logic             config_valid;
  logic [7:0]       config_address;
  logic [15:0]      config_data;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_valid[s] = fr_valid & fr_frame[18 + s];
      read_tag[s] = fr_frame[64 * (s + 1) +: 8];
      read_line[s] = fr_frame[64 * (s + 1) + 14 +: 10];
      read_bank[s] = read_line[s][3:0];
    end
    write_valid = fr_valid & fr_frame[22];
    write_line = fr_frame[335:326];
    write_bank = write_line[3:0];
    write_group = write_line[1:0];
    config_valid = fr_valid & fr_frame[23];
    config_address = fr_frame[359:352];
    config_data = fr_frame[375:360];
  end

  // Write credits per group. wr_credit trails the buffer by a cycle, so a write in the
  // cycle that a credit returns is dropped as well, which a host within its credits never
  // meets. A dropped write stays out of wr_arrived, so no read waits for it.
  logic [3:0]       buffer_full;
  logic             write_accept;
  logic             write_over_credit;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      buffer_full[g] = wr_forwarded[g] - wr_credit[g] == 4'd2;
    end
    write_accept = write_valid & ~buffer_full[write_group];
    write_over_credit = write_valid & buffer_full[write_group];
  end

  // reads per bank in this frame
  logic [15:0][2:0] reads_to_bank;
  logic [2:0]       reads_before_write;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      reads_to_bank[b] = 3'd0;
      for (int s = 0; s < 4; s++) begin
        reads_to_bank[b] = reads_to_bank[b] + {2'd0, read_valid[s] && read_bank[s] == 4'(b)};
      end
    end
    reads_before_write = 3'd0;
    for (int s = 0; s < 4; s++) begin
      reads_before_write = reads_before_write + {2'd0, read_valid[s] && read_bank[s] == write_bank};
    end
  end

  // release is the output cycle, one past frame_time, and the fixed margin is 8
  logic [15:0] release_time;
  logic [3:0][15:0] read_due;

  always_comb begin
    release_time = frame_time + 16'd9;
    for (int s = 0; s < 4; s++) begin
      read_due[s] = release_time + {8'd0, bank_latency[read_bank[s]]};
    end
  end

  // counters, configuration and valids
  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      rd_valid <= '0;
      wr_valid <= 1'b0;
      rd_arrived <= '0;
      wr_arrived <= '0;
      wr_forwarded <= '0;
      credit_error <= 1'b0;
      bank_latency <= '0;
      cfg_refresh_interval <= '0;
      cfg_refresh_stall <= '0;
    end else begin
      rd_valid <= read_valid;
      wr_valid <= write_accept;

      for (int b = 0; b < 16; b++) begin
        rd_arrived[b] <= rd_arrived[b] + {3'd0, reads_to_bank[b]};
      end

      if (write_accept) begin
        wr_arrived[write_bank] <= wr_arrived[write_bank] + 4'd1;
        wr_forwarded[write_group] <= wr_forwarded[write_group] + 4'd1;
      end

      if (write_over_credit) begin
        credit_error <= 1'b1;
      end

      if (config_valid) begin
        if (config_address[7:4] == 4'h0) begin
          bank_latency[config_address[3:0]] <= config_data[7:0];
        end
        if (config_address == 8'h10) begin
          cfg_refresh_interval <= config_data;
        end
        if (config_address == 8'h11) begin
          cfg_refresh_stall <= config_data[7:0];
        end
      end
    end
  end

  // command fields, qualified by the valids
  always_ff @(posedge clk_fr) begin
    for (int s = 0; s < 4; s++) begin
      rd_tag[s] <= read_tag[s];
      rd_line[s] <= read_line[s];
      rd_due[s] <= read_due[s];
      rd_wstamp[s] <= wr_arrived[read_bank[s]];
    end
    wr_line <= write_line;
    wr_data <= fr_frame[895:384];
    wr_rstamp <= rd_arrived[write_bank] + {3'd0, reads_before_write};
  end

endmodule
