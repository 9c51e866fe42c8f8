module lane_deskew #(
  parameter int unsigned DEPTH = 12
) (
  input  logic         clk_ln,
  input  logic         clk_fr,
  input  logic         rst_ln_n,
  input  logic         rst_fr_n,
  input  logic         lock,
  input  logic [63:0]  word,
  input  logic         marker,
  input  logic [31:0]  crc_word0,
  input  logic [31:0]  crc_word1,
  input  logic         pad_request,
  input  logic         rx_start,
  output logic [127:0] rx_frame,
  output logic [31:0]  rx_crc,
  output logic         rx_valid,
  output logic         rx_marker,
  output logic         rx_phase
);

  localparam int unsigned PTR_WIDTH = $clog2(DEPTH);

  // first read 9 ns after the marker entry write (rx_start sampled at 7 ns), one entry per 2 ns, so marker entry + 4
  localparam int unsigned READ_OFFSET = 4;

  function automatic logic [PTR_WIDTH-1:0] advance(input logic [PTR_WIDTH-1:0] ptr, input int unsigned step);
    int unsigned sum;
    sum = 32'(ptr) + step;
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    return PTR_WIDTH'(sum);
  endfunction

  // receive pad
  logic pad;

  always_ff @(posedge clk_ln) begin
    if (!rst_ln_n) begin
      pad <= 1'b0;
    end else begin
      pad <= pad_request;
    end
  end

  // one-word delay
  logic [63:0] word_delayed;
  logic        marker_delayed;
  logic [31:0] crc_word0_delayed;
  logic [31:0] crc_word1_delayed;

  always_ff @(posedge clk_ln) begin
    word_delayed      <= word;
    marker_delayed    <= marker;
    crc_word0_delayed <= crc_word0;
    crc_word1_delayed <= crc_word1;
  end

  logic [63:0] padded_word;
  logic        padded_marker;
  logic [31:0] padded_crc_word0;
  logic [31:0] padded_crc_word1;

  assign padded_word      = pad ? word_delayed : word;
  assign padded_marker    = pad ? marker_delayed : marker;
  assign padded_crc_word0 = pad ? crc_word0_delayed : crc_word0;
  assign padded_crc_word1 = pad ? crc_word1_delayed : crc_word1;

  // entry boundaries
  logic reading;
  logic second_word;

  always_ff @(posedge clk_ln) begin
    reading <= rx_valid;
  end

  // While reads are stopped every marker word restarts the pairing, which also
  // repairs it after a pad change has repeated or dropped a word.
  always_ff @(posedge clk_ln) begin
    if (!rst_ln_n || !lock) begin
      second_word <= 1'b0;
    end else if (padded_marker && !reading) begin
      second_word <= 1'b1;
    end else begin
      second_word <= !second_word;
    end
  end

  // entry write
  logic [63:0] first_word;
  logic        first_marker;
  logic [31:0] first_crc;
  logic        entry_write;

  always_ff @(posedge clk_ln) begin
    first_word   <= padded_word;
    first_marker <= padded_marker;
    first_crc    <= padded_crc_word0;
  end

  assign entry_write = lock && second_word;

  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][31:0]  entry_crc;
  logic [PTR_WIDTH-1:0]    write_ptr;

  always_ff @(posedge clk_ln) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write && write_ptr == PTR_WIDTH'(i)) begin
        entry_data[i] <= {padded_word, first_word};
        entry_crc[i]  <= first_crc ^ padded_crc_word1;
      end
    end
  end

  // marker entry
  logic [PTR_WIDTH-1:0] marker_ptr;
  logic [PTR_WIDTH-1:0] start_ptr;
  logic                 marker_written;
  logic                 marker_held;

  always_ff @(posedge clk_ln) begin
    if (!rst_ln_n) begin
      write_ptr      <= '0;
      marker_ptr     <= '0;
      start_ptr      <= '0;
      marker_written <= 1'b0;
      marker_held    <= 1'b0;
    end else begin
      marker_written <= 1'b0;
      marker_held    <= marker_written;
      start_ptr      <= advance(marker_ptr, READ_OFFSET);
      if (entry_write) begin
        write_ptr <= advance(write_ptr, 1);
        if (first_marker) begin
          marker_ptr     <= write_ptr;
          marker_written <= 1'b1;
        end
      end
    end
  end

  // The two-cycle marker flag is seen by exactly one clk_fr edge, through its first
  // half after an odd clk_ln edge and through its second half after an even one.
  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      rx_marker <= 1'b0;
      rx_phase  <= 1'b0;
    end else begin
      rx_marker <= marker_written || marker_held;
      rx_phase  <= marker_held && !marker_written;
    end
  end

  // read side
  logic                 starting;
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [127:0]         read_data;
  logic [31:0]          read_crc;

  always_ff @(posedge clk_fr) begin
    if (!rst_fr_n) begin
      read_ptr <= '0;
      starting <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      starting <= rx_start;
      if (rx_start) begin
        read_ptr <= start_ptr;
      end else begin
        read_ptr <= advance(read_ptr, 1);
      end
      if (starting) begin
        rx_valid <= 1'b1;
      end
    end
  end

  always_comb begin
    read_data = '0;
    read_crc  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_WIDTH'(i)) begin
        read_data = entry_data[i];
        read_crc  = entry_crc[i];
      end
    end
  end

  // output register
  always_ff @(posedge clk_fr) begin
    rx_frame <= read_data;
    rx_crc   <= read_crc;
  end

endmodule
