--- a/rtl/smr_regs.sv
+++ b/rtl/smr_regs.sv
@@ -91,7 +91,9 @@
   logic [3:0]  lanes_used;
 
   logic [COUNTERS-1:0] counter_event;
+  logic [COUNTERS-1:0] counter_count;
   logic [15:0]         counter [COUNTERS];
+  logic                counters_hold;
 
   // handshake synchronizers
   smr_sync #(
@@ -149,7 +151,7 @@
     value_valid = 1'b1;
     case (held_address)
       ADDRESS_CTRL: begin
-        read_value = {31'd0, cfg_link_enable};
+        read_value = {30'd0, counters_hold, cfg_link_enable};
       end
       ADDRESS_LATENCY: begin
         read_value = {24'd0, cfg_latency};
@@ -217,6 +219,7 @@
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       cfg_link_enable <= 1'b1;
+      counters_hold <= 1'b0;
       cfg_latency <= 8'd64;
       cfg_lane_order <= 8'hE4;
       cfg_pace_num <= 8'd64;
@@ -226,6 +229,7 @@
       case (held_address)
         ADDRESS_CTRL: begin
           cfg_link_enable <= held_data[0];
+          counters_hold <= held_data[1];
         end
         ADDRESS_LATENCY: begin
           cfg_latency <= held_data[7:0];
@@ -249,7 +253,11 @@
   // counters
   assign counter_event = {count_timeout, lane_overflow, align_loss, locked_write, count_replay, count_nak_received, count_nak_sent, count_seq_error, count_crc_error};
 
-  // A clear in the same cycle as an event leaves a count of 1, so the event is not lost.
+  // An event in a cycle with the hold set is dropped before both the clear and the
+  // increment, so a held clear leaves 0.
+  assign counter_count = counter_event & {COUNTERS{!counters_hold}};
+
+  // A clear in the same cycle as a counted event leaves a count of 1, so the event is not lost.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic clear;
 
@@ -259,8 +267,8 @@
       if (core_rst) begin
         counter[i] <= '0;
       end else if (clear) begin
-        counter[i] <= {15'd0, counter_event[i]};
-      end else if (counter_event[i] && (counter[i] != 16'hFFFF)) begin
+        counter[i] <= {15'd0, counter_count[i]};
+      end else if (counter_count[i] && (counter[i] != 16'hFFFF)) begin
         counter[i] <= counter[i] + 16'd1;
       end
     end
