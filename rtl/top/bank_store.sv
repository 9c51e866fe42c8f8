module bank_store (
  input  logic              clk_fr,
  input  logic              rst_fr_n,
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       frame_time,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              wr_valid,
  input  logic [9:0]        wr_line,
  input  logic [511:0]      wr_data,
  input  logic [5:0]        wr_rstamp,
  input  logic [15:0][5:0]  rd_arrived,
  input  logic [15:0][5:0]  rd_issued,
  input  logic [3:0]        iss_valid,
  input  logic [3:0][7:0]   iss_addr,
  output logic [15:0][3:0]  wr_done,
  output logic [3:0]        wr_backlog,
  output logic [3:0][3:0]   wr_credit,
  output logic [3:0][511:0] cap_line
);

  // frame_time[0] is 1 in the cycle ahead of a write-slot edge
  logic write_slot;

  assign write_slot = frame_time[0];

  // arriving write
  logic [3:0] load_valid;
  logic [7:0] load_address;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      load_valid[g] = wr_valid && wr_line[1:0] == 2'(g);
    end
    load_address = {wr_line[3:2], wr_line[9:4]};
  end

  // bank b is bank b[3:2] of group b[1:0]
  logic [3:0][3:0][5:0] group_arrived;
  logic [3:0][3:0][5:0] group_issued;
  logic [3:0][3:0][3:0] group_done;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        group_arrived[g][i] = rd_arrived[4 * i + g];
        group_issued[g][i] = rd_issued[4 * i + g];
        wr_done[4 * i + g] = group_done[g][i];
      end
    end
  end

  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [3:0][511:0] sram_wdata;
  logic [3:0][511:0] sram_rdata;

  bank_store_group u_group_0 (
    .clk_fr       (clk_fr),
    .rst_fr_n     (rst_fr_n),
    .scan_en      (scan_en),
    .write_slot   (write_slot),
    .load_valid   (load_valid[0]),
    .load_address (load_address),
    .load_rstamp  (wr_rstamp),
    .load_data    (wr_data),
    .rd_arrived   (group_arrived[0]),
    .rd_issued    (group_issued[0]),
    .iss_valid    (iss_valid[0]),
    .iss_addr     (iss_addr[0]),
    .sram_ce      (sram_ce[0]),
    .sram_we      (sram_we[0]),
    .sram_addr    (sram_addr[0]),
    .sram_wdata   (sram_wdata[0]),
    .sram_rdata   (sram_rdata[0]),
    .wr_done      (group_done[0]),
    .wr_credit    (wr_credit[0]),
    .wr_backlog   (wr_backlog[0]),
    .cap_line     (cap_line[0])
  );

  bank_store_group u_group_1 (
    .clk_fr       (clk_fr),
    .rst_fr_n     (rst_fr_n),
    .scan_en      (scan_en),
    .write_slot   (write_slot),
    .load_valid   (load_valid[1]),
    .load_address (load_address),
    .load_rstamp  (wr_rstamp),
    .load_data    (wr_data),
    .rd_arrived   (group_arrived[1]),
    .rd_issued    (group_issued[1]),
    .iss_valid    (iss_valid[1]),
    .iss_addr     (iss_addr[1]),
    .sram_ce      (sram_ce[1]),
    .sram_we      (sram_we[1]),
    .sram_addr    (sram_addr[1]),
    .sram_wdata   (sram_wdata[1]),
    .sram_rdata   (sram_rdata[1]),
    .wr_done      (group_done[1]),
    .wr_credit    (wr_credit[1]),
    .wr_backlog   (wr_backlog[1]),
    .cap_line     (cap_line[1])
  );

  bank_store_group u_group_2 (
    .clk_fr       (clk_fr),
    .rst_fr_n     (rst_fr_n),
    .scan_en      (scan_en),
    .write_slot   (write_slot),
    .load_valid   (load_valid[2]),
    .load_address (load_address),
    .load_rstamp  (wr_rstamp),
    .load_data    (wr_data),
    .rd_arrived   (group_arrived[2]),
    .rd_issued    (group_issued[2]),
    .iss_valid    (iss_valid[2]),
    .iss_addr     (iss_addr[2]),
    .sram_ce      (sram_ce[2]),
    .sram_we      (sram_we[2]),
    .sram_addr    (sram_addr[2]),
    .sram_wdata   (sram_wdata[2]),
    .sram_rdata   (sram_rdata[2]),
    .wr_done      (group_done[2]),
    .wr_credit    (wr_credit[2]),
    .wr_backlog   (wr_backlog[2]),
    .cap_line     (cap_line[2])
  );

  bank_store_group u_group_3 (
    .clk_fr       (clk_fr),
    .rst_fr_n     (rst_fr_n),
    .scan_en      (scan_en),
    .write_slot   (write_slot),
    .load_valid   (load_valid[3]),
    .load_address (load_address),
    .load_rstamp  (wr_rstamp),
    .load_data    (wr_data),
    .rd_arrived   (group_arrived[3]),
    .rd_issued    (group_issued[3]),
    .iss_valid    (iss_valid[3]),
    .iss_addr     (iss_addr[3]),
    .sram_ce      (sram_ce[3]),
    .sram_we      (sram_we[3]),
    .sram_addr    (sram_addr[3]),
    .sram_wdata   (sram_wdata[3]),
    .sram_rdata   (sram_rdata[3]),
    .wr_done      (group_done[3]),
    .wr_credit    (wr_credit[3]),
    .wr_backlog   (wr_backlog[3]),
    .cap_line     (cap_line[3])
  );

  sram_256x256 u_data_0_0 (
    .clk          (clk_fr),
    .ce           (sram_ce[0]),
    .we           (sram_we[0]),
    .addr         (sram_addr[0]),
    .wdata        (sram_wdata[0][255:0]),
    .rdata        (sram_rdata[0][255:0])
  );

  sram_256x256 u_data_0_1 (
    .clk          (clk_fr),
    .ce           (sram_ce[0]),
    .we           (sram_we[0]),
    .addr         (sram_addr[0]),
    .wdata        (sram_wdata[0][511:256]),
    .rdata        (sram_rdata[0][511:256])
  );

  sram_256x256 u_data_1_0 (
    .clk          (clk_fr),
    .ce           (sram_ce[1]),
    .we           (sram_we[1]),
    .addr         (sram_addr[1]),
    .wdata        (sram_wdata[1][255:0]),
    .rdata        (sram_rdata[1][255:0])
  );

  sram_256x256 u_data_1_1 (
    .clk          (clk_fr),
    .ce           (sram_ce[1]),
    .we           (sram_we[1]),
    .addr         (sram_addr[1]),
    .wdata        (sram_wdata[1][511:256]),
    .rdata        (sram_rdata[1][511:256])
  );

  sram_256x256 u_data_2_0 (
    .clk          (clk_fr),
    .ce           (sram_ce[2]),
    .we           (sram_we[2]),
    .addr         (sram_addr[2]),
    .wdata        (sram_wdata[2][255:0]),
    .rdata        (sram_rdata[2][255:0])
  );

  sram_256x256 u_data_2_1 (
    .clk          (clk_fr),
    .ce           (sram_ce[2]),
    .we           (sram_we[2]),
    .addr         (sram_addr[2]),
    .wdata        (sram_wdata[2][511:256]),
    .rdata        (sram_rdata[2][511:256])
  );

  sram_256x256 u_data_3_0 (
    .clk          (clk_fr),
    .ce           (sram_ce[3]),
    .we           (sram_we[3]),
    .addr         (sram_addr[3]),
    .wdata        (sram_wdata[3][255:0]),
    .rdata        (sram_rdata[3][255:0])
  );

  sram_256x256 u_data_3_1 (
    .clk          (clk_fr),
    .ce           (sram_ce[3]),
    .we           (sram_we[3]),
    .addr         (sram_addr[3]),
    .wdata        (sram_wdata[3][511:256]),
    .rdata        (sram_rdata[3][511:256])
  );

endmodule
