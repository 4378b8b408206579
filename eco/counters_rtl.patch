--- a/rtl/smr.sv
+++ b/rtl/smr.sv
@@ -141,6 +141,7 @@
   logic [7:0]   outstanding;
   logic         count_crc_error;
   logic         count_seq_error;
+  logic         count_timeout;
   logic         count_nak_sent;
   logic         count_nak_received;
   logic         count_replay;
@@ -298,6 +299,7 @@
     .cfg_latency(cfg_latency),
     .count_crc_error(count_crc_error),
     .count_seq_error(count_seq_error),
+    .count_timeout(count_timeout),
     .count_nak_received(count_nak_received),
     .draining(draining),
     .outstanding(outstanding),
@@ -444,6 +446,7 @@
     .outstanding(outstanding),
     .count_crc_error(count_crc_error),
     .count_seq_error(count_seq_error),
+    .count_timeout(count_timeout),
     .count_nak_sent(count_nak_sent),
     .count_nak_received(count_nak_received),
     .count_replay(count_replay),
--- a/rtl/smr_regs.sv
+++ b/rtl/smr_regs.sv
@@ -20,6 +20,7 @@
   input  logic [7:0]  outstanding,
   input  logic        count_crc_error,
   input  logic        count_seq_error,
+  input  logic        count_timeout,
   input  logic        count_nak_sent,
   input  logic        count_nak_received,
   input  logic        count_replay,
@@ -59,10 +60,11 @@
   localparam logic [7:0] ADDRESS_MARKER_INTERVAL = 8'h04;
   localparam logic [7:0] ADDRESS_STATUS = 8'h05;
 
-  // counters, in address order
-  localparam int COUNTERS = 11;
+  // counters, in address order but for the response timeouts at 0x17, which were added
+  // last so that the others kept their register names
+  localparam int COUNTERS = 12;
   localparam logic [7:0] COUNTER_ADDRESS [COUNTERS] = '{
-    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h18, 8'h19, 8'h1A, 8'h1B
+    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h17
   };
 
   logic request_seen;
@@ -245,7 +247,7 @@
   end
 
   // counters
-  assign counter_event = {lane_overflow, align_loss, locked_write, count_replay, count_nak_received, count_nak_sent, count_seq_error, count_crc_error};
+  assign counter_event = {count_timeout, lane_overflow, align_loss, locked_write, count_replay, count_nak_received, count_nak_sent, count_seq_error, count_crc_error};
 
   // A clear in the same cycle as an event leaves a count of 1, so the event is not lost.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
--- a/rtl/smr_rx_check.sv
+++ b/rtl/smr_rx_check.sv
@@ -42,6 +42,7 @@
   input  logic [7:0]   cfg_latency,
   output logic         count_crc_error,
   output logic         count_seq_error,
+  output logic         count_timeout,
   output logic         count_nak_received,
   output logic         draining,
   output logic [7:0]   outstanding,
@@ -301,16 +302,18 @@
   assign frame_nak = ((count_crc_error | apply_unknown | apply_later) & ~drop_state) | apply_refuse;
   assign frame_seq_error = apply_unknown | (apply_later & ~drop_state);
 
-  // NAK, replay and sequence-error requests
+  // NAK, replay, sequence-error and timeout requests
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       nak_request <= 1'b0;
       timeout_replay <= 1'b0;
       count_seq_error <= 1'b0;
+      count_timeout <= 1'b0;
     end else begin
       nak_request <= (frame_nak & ~link_dead) | (timeout_fire & ~dead_now);
       timeout_replay <= timeout_fire & ~dead_now;
-      count_seq_error <= frame_seq_error | timeout_fire;
+      count_seq_error <= frame_seq_error;
+      count_timeout <= timeout_fire;
     end
     nak_seq <= expected;
   end
