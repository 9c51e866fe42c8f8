diff --git a/rtl/top/command_decoder.sv b/rtl/top/command_decoder.sv
index 4288441..54b4c34 100644
--- a/rtl/top/command_decoder.sv
+++ b/rtl/top/command_decoder.sv
@@ -19,7 +19,9 @@ module command_decoder (
   input  logic [3:0][3:0]   wr_credit,
   output logic              credit_error,
   output logic [15:0]       cfg_refresh_interval,
-  output logic [7:0]        cfg_refresh_stall
+  output logic [7:0]        cfg_refresh_stall,
+  output logic [8:0]        cfg_fault_inject,
+  input  logic              fault_spoiled
 );
 
   logic [15:0][7:0] bank_latency;
@@ -110,6 +112,7 @@ module command_decoder (
       bank_latency <= '0;
       cfg_refresh_interval <= '0;
       cfg_refresh_stall <= '0;
+      cfg_fault_inject <= '0;
     end else begin
       rd_valid <= read_valid;
       wr_valid <= write_accept;
@@ -127,6 +130,11 @@ module command_decoder (
         credit_error <= 1'b1;
       end
 
+      // the register disarms once it has spoiled a group, unless a packet writes it again
+      if (fault_spoiled) begin
+        cfg_fault_inject[8] <= 1'b0;
+      end
+
       if (config_valid) begin
         if (config_address[7:4] == 4'h0) begin
           bank_latency[config_address[3:0]] <= config_data[7:0];
@@ -137,6 +145,9 @@ module command_decoder (
         if (config_address == 8'h11) begin
           cfg_refresh_stall <= config_data[7:0];
         end
+        if (config_address == 8'h12) begin
+          cfg_fault_inject <= config_data[8:0];
+        end
       end
     end
   end
diff --git a/rtl/top/link_bank.sv b/rtl/top/link_bank.sv
index 69bf714..c49e318 100644
--- a/rtl/top/link_bank.sv
+++ b/rtl/top/link_bank.sv
@@ -309,6 +309,8 @@ module link_bank (
   logic              write_credit_error;
   logic [15:0]       cfg_refresh_interval;
   logic [7:0]        cfg_refresh_stall;
+  logic [8:0]        cfg_fault_inject;
+  logic              fault_spoiled;
 
   command_decoder u_decoder (
     .clk_fr               (clk_fr),
@@ -329,7 +331,9 @@ module link_bank (
     .wr_credit            (wr_credit),
     .credit_error         (write_credit_error),
     .cfg_refresh_interval (cfg_refresh_interval),
-    .cfg_refresh_stall    (cfg_refresh_stall)
+    .cfg_refresh_stall    (cfg_refresh_stall),
+    .cfg_fault_inject     (cfg_fault_inject),
+    .fault_spoiled        (fault_spoiled)
   );
 
   // scheduler
@@ -422,7 +426,9 @@ module link_bank (
     .ring_write_data (ring_write_data),
     .next_seq        (next_seq),
     .group_pending   (group_pending),
-    .group_grow      (group_grow)
+    .group_grow      (group_grow),
+    .fault_inject    (cfg_fault_inject),
+    .fault_spoiled   (fault_spoiled)
   );
 
   replay_ring u_replay (
diff --git a/rtl/top/response_builder.sv b/rtl/top/response_builder.sv
index a1d45eb..706fdd9 100644
--- a/rtl/top/response_builder.sv
+++ b/rtl/top/response_builder.sv
@@ -14,7 +14,9 @@ module response_builder
   output logic [7:0][127:0]     ring_write_data,
   output logic [7:0]            next_seq,
   output logic                  group_pending,
-  output logic                  group_grow
+  output logic                  group_grow,
+  input  logic [8:0]            fault_inject,
+  output logic                  fault_spoiled
 );
 
   logic [1:0] phase;
@@ -166,8 +168,22 @@ module response_builder
     end
   end
 
+  // upstream fault injection
+  // The armed group leaves with bit 7 of its sequence number inverted in lane 0's control
+  // word, while the ring keeps it intact for the replay. Only new groups pass through here.
+  localparam int SPOIL_BIT = 64 + 24;
+
+  logic [7:0][127:0] spoil_mask;
+
+  assign fault_spoiled = place_control && group_sequenced && fault_inject[8] && group_seq == fault_inject[7:0];
+
+  always_comb begin
+    spoil_mask = '0;
+    spoil_mask[0][SPOIL_BIT] = fault_spoiled;
+  end
+
   always_ff @(posedge clk_fr) begin
-    place_frame <= ring_write_data;
+    place_frame <= ring_write_data ^ spoil_mask;
   end
 
   // the ring is written with the frame being placed, an edge before it leaves, so the last
