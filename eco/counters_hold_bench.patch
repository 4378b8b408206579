--- a/model/smr_ref.sv
+++ b/model/smr_ref.sv
@@ -94,18 +94,65 @@
 
   endclass
 
+  typedef class smr_ref_counter;
+
+  // CTRL: [0] link_enable, [1] counters_hold, both reset by the core reset
+  class smr_ref_ctrl;
+
+    bit link_enable = 1'b1;
+    bit counters_hold = 1'b0;
+
+    function logic [31:0] value();
+      return {30'd0, counters_hold, link_enable};
+    endfunction
+
+    // A write sets both bits. The hold takes effect in the cycle after the write's access
+    // cycle, so an event in the access cycle is counted, or not, before this is called.
+    function void write(logic [31:0] data);
+      link_enable = data[0];
+      counters_hold = data[1];
+    endfunction
+
+    function void reset();
+      link_enable = 1'b1;
+      counters_hold = 1'b0;
+    endfunction
+
+    // An event and a CTRL write, the write's access cycle given in cycles after the event's
+    function void write_near_event(logic [31:0] data, int write_after_event, smr_ref_counter counter);
+      if (write_after_event >= 0) begin
+        counter.count();
+        write(data);
+      end else begin
+        write(data);
+        counter.count();
+      end
+    endfunction
+
+  endclass
+
   // One error counter of the register file: 16 bits, stops at 0xFFFF, cleared by a write.
-  // A clear in the cycle of an event leaves 1.
+  // A clear in the cycle of a counted event leaves 1. While CTRL holds the counters an event
+  // is lost, and a clear leaves 0 whatever the cycle brings.
   class smr_ref_counter;
 
     int unsigned value = 0;
+    smr_ref_ctrl ctrl;
+
+    function new(smr_ref_ctrl ctrl = null);
+      this.ctrl = ctrl;
+    endfunction
+
+    function bit held();
+      return ctrl != null && ctrl.counters_hold;
+    endfunction
 
     function void count();
-      if (value != 16'hFFFF) value++;
+      if (!held() && value != 16'hFFFF) value++;
     endfunction
 
     function void clear(bit with_event);
-      value = with_event ? 1 : 0;
+      value = (with_event && !held()) ? 1 : 0;
     endfunction
 
     function void reset();
--- a/tb/counters_unit_tb.sv
+++ b/tb/counters_unit_tb.sv
@@ -89,6 +89,8 @@
   always @(posedge core_clk) edges <= edges + 1;
 
   int expected [COUNTERS];
+  bit expected_hold = 1'b0;
+  bit expected_link_enable = 1'b1;
   int misses = 0;
   int checks = 0;
   int accesses = 0;
@@ -192,7 +194,7 @@
     int status;
     access(address, 1'b1, data, read_data, status);
     expect_equal($sformatf("write status of 0x%02h", address), status, STATUS_REFUSED);
-    if (counted && expected[LOCKED_WRITES] != FULL) expected[LOCKED_WRITES]++;
+    if (counted && !expected_hold && expected[LOCKED_WRITES] != FULL) expected[LOCKED_WRITES]++;
   endtask
 
   task automatic plain_write(logic [7:0] address, logic [15:0] data);
@@ -213,32 +215,139 @@
     events[counter] = 1'b1;
     repeat (number) @(negedge core_clk);
     events[counter] = 1'b0;
-    expected[counter] = (expected[counter] + number > FULL) ? FULL : expected[counter] + number;
+    if (!expected_hold) expected[counter] = (expected[counter] + number > FULL) ? FULL : expected[counter] + number;
+  endtask
+
+  task automatic write_ctrl(logic [15:0] data);
+    plain_write(ADDRESS_CTRL, data);
+    expected_link_enable = data[0];
+    expected_hold = data[1];
+  endtask
+
+  task automatic check_ctrl(string step);
+    logic [31:0] read_data;
+    int status;
+    access(ADDRESS_CTRL, 1'b0, 16'd0, read_data, status);
+    expect_equal($sformatf("read status of CTRL after %s", step), status, STATUS_DONE);
+    expect_equal($sformatf("CTRL after %s", step), int'(read_data), {30'd0, expected_hold, expected_link_enable});
+    expect_equal($sformatf("cfg_link_enable after %s", step), int'(cfg_link_enable), int'(expected_link_enable));
   endtask
 
   // A clearing write with one event at a chosen edge, offset from the edge that acknowledges
   // the write. The edge is predicted from the last access's latency and then checked.
   task automatic clear_at_event(int counter, int offset, int wanted);
+    write_at_event(counter, address_of(counter), 16'h5A5A, offset);
+    expected[counter] = wanted;
+    check_counter(counter, $sformatf("a clear with an event %0d cycles from it", offset));
+  endtask
+
+  task automatic write_at_event(int counter, logic [7:0] address, logic [15:0] data, int offset);
     int start;
     int event_edge;
     int seen = -1;
     @(negedge core_clk);
-    start_access(address_of(counter), 1'b1, 16'h5A5A, start);
+    start_access(address, 1'b1, data, start);
     event_edge = start + latency + offset;
     while (edges < event_edge + 1 || access_ack_toggle != access_toggle) begin
       events[counter] = edges == event_edge - 1;
       @(negedge core_clk);
       if (access_ack_toggle == access_toggle && seen < 0) seen = edges;
       if (edges - start > ACCESS_LIMIT) begin
-        miss($sformatf("no acknowledge of a clear of %s", label(counter)));
+        miss($sformatf("no acknowledge of a write of 0x%02h with an event of %s", address, label(counter)));
         finish_run();
       end
     end
     events[counter] = 1'b0;
-    expect_equal($sformatf("acknowledge edge of a clear of %s", label(counter)), seen - start, latency);
-    expect_equal($sformatf("write status of %s", label(counter)), int'(access_status), STATUS_DONE);
-    expected[counter] = wanted;
-    check_counter(counter, $sformatf("a clear with an event %0d cycles from it", offset));
+    expect_equal($sformatf("acknowledge edge of a write of 0x%02h with an event of %s", address, label(counter)),
+                 seen - start, latency);
+    expect_equal($sformatf("write status of 0x%02h", address), int'(access_status), STATUS_DONE);
+  endtask
+
+  // A CTRL write with one event of a counter at an offset from the write's access cycle. The
+  // event is judged by the hold before the write up to that cycle, and by the new one after it.
+  task automatic ctrl_at_event(int counter, logic [15:0] data, int offset);
+    bit counted;
+    counted = offset <= 0 ? !expected_hold : !data[1];
+    write_at_event(counter, ADDRESS_CTRL, data, offset);
+    if (counted && expected[counter] != FULL) expected[counter]++;
+    expected_link_enable = data[0];
+    expected_hold = data[1];
+    check_counter(counter, $sformatf("a CTRL write of 0x%04h with an event %0d cycles from it", data, offset));
+    check_ctrl($sformatf("a write of 0x%04h with an event", data));
+  endtask
+
+  // The hold on one counter: events during it are lost and clears leave 0, also with an event
+  // in the clear's cycle, and a set or a release counts an event by the cycle of the write.
+  task automatic test_hold(int counter);
+    count(counter, 3);
+    write_ctrl(16'h0003);
+    check_ctrl($sformatf("a hold before events of %s", label(counter)));
+    count(counter, 20);
+    check_all($sformatf("20 events of %s during a hold", label(counter)));
+    clear(counter, 16'h0002);
+    check_counter(counter, "a clear during a hold");
+    if (counter == LOCKED_WRITES) begin
+      count(counter, 3);
+      check_counter(counter, "refused writes during a hold");
+      write_ctrl(16'h0001);
+      count(counter, 2);
+      check_all($sformatf("the release of %s", label(counter)));
+      return;
+    end
+
+    for (int offset = -1; offset <= 1; offset++) begin
+      write_ctrl(16'h0001);
+      count(counter, 4);
+      write_ctrl(16'h0003);
+      clear_at_event(counter, offset, 0);
+    end
+
+    for (int offset = -1; offset <= 1; offset++) begin
+      write_ctrl(16'h0001);
+      count(counter, 2);
+      ctrl_at_event(counter, 16'h0003, offset);
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      write_ctrl(16'h0003);
+      ctrl_at_event(counter, 16'h0001, offset);
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      write_ctrl(16'h0003);
+      ctrl_at_event(counter, 16'h0003, offset);
+      write_ctrl(16'h0001);
+      ctrl_at_event(counter, 16'h0001, offset);
+    end
+    check_all($sformatf("the hold steps of %s", label(counter)));
+  endtask
+
+  // Every bit pattern of CTRL through the write, with bits above the two ignored
+  task automatic test_ctrl();
+    logic [15:0] values [6] = '{16'h0002, 16'h0003, 16'h0000, 16'hFFFE, 16'hFFFD, 16'h0001};
+    foreach (values[i]) begin
+      write_ctrl(values[i]);
+      check_ctrl($sformatf("a write of 0x%04h", values[i]));
+    end
+  endtask
+
+  // Events of every counter during a hold, a core reset that ends it, and events from the
+  // first cycle after the reset
+  task automatic test_reset_during_hold();
+    write_ctrl(16'h0003);
+    @(negedge core_clk);
+    events = '1;
+    repeat (5) @(negedge core_clk);
+    check_all("events of every counter at once during a hold");
+
+    core_rst = 1'b1;
+    repeat (4) @(negedge core_clk);
+    core_rst = 1'b0;
+    expected_hold = 1'b0;
+    expected_link_enable = 1'b1;
+    repeat (3) @(negedge core_clk);
+    events = '0;
+    for (int counter = 0; counter < COUNTERS; counter++) expected[counter] = counter == LOCKED_WRITES ? 0 : 3;
+    check_all("events in the first three cycles after a core reset during a hold");
+    check_ctrl("a core reset during a hold");
   endtask
 
   // A clearing write with the event held high from before the request to the acknowledge
@@ -382,6 +491,9 @@
     end
     test_refusals();
     test_reset();
+    test_ctrl();
+    for (int counter = 0; counter < COUNTERS; counter++) test_hold(counter);
+    test_reset_during_hold();
     finish_run();
   end
 
--- a/tb/smr_tb.sv
+++ b/tb/smr_tb.sv
@@ -3,6 +3,7 @@
 module smr_tb;
   import smr_link_pkg::*;
   import smr_ref::smr_ref_counter;
+  import smr_ref::smr_ref_ctrl;
 
   // core cycles per link frame at the default pace (85 cycles for 32 frames)
   localparam real FRAME_CYCLES = 85.0 / 32.0;
@@ -167,10 +168,11 @@
 
   always @(posedge core_clk) core_cycle++;
 
-  // reference counters
-  smr_ref_counter expected_timeouts = new();
-  smr_ref_counter expected_seq_errors = new();
-  smr_ref_counter expected_naks = new();
+  // reference CTRL and counters
+  smr_ref_ctrl    expected_ctrl = new();
+  smr_ref_counter expected_timeouts = new(expected_ctrl);
+  smr_ref_counter expected_seq_errors = new(expected_ctrl);
+  smr_ref_counter expected_naks = new(expected_ctrl);
 
   // transmit frames
   // Frames on tx since the core reset, with the cycle that shows each one's second beat,
@@ -236,6 +238,7 @@
     @(posedge core_clk);
     #0.23;
     core_rst_n = level;
+    if (!level) expected_ctrl.reset();
   endtask
 
   task automatic set_lane_reset(input int lane, input bit level);
@@ -260,6 +263,11 @@
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
     u_ring.write(address, data);
+    if (address == REG_CTRL) expected_ctrl.write(data);
+  endtask
+
+  task automatic expect_ctrl(input string when);
+    expect_register(REG_CTRL, expected_ctrl.value(), {when, " CTRL"});
   endtask
 
   task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string name);
@@ -622,6 +630,71 @@
       wait_drained(20000);
       expect_counter(REG_SEQ_ERRORS, 0, 0, $sformatf("SEQ_ERRORS in the traffic after a frame of type %0d", odd[7:4]));
     end
+    held_faults();
+  endtask
+
+  // one response CRC error, one lost request frame, one unknown frame type and one refused write
+  task automatic fault_round(input string when);
+    int          fired;
+    int          status;
+    logic [31:0] data;
+    u_driver.enable = 1'b1;
+    cycles(1000);
+    fired = u_device.faults_fired;
+    u_device.corrupt_response_number = u_device.sent_total + 40;
+    after_fault(fired, {"response CRC error ", when});
+    fired = u_device.faults_fired;
+    u_device.lose_next_request = 1'b1;
+    after_fault(fired, {"lost request frame ", when});
+    wait_drained(20000);
+    fired = u_device.faults_fired;
+    u_device.odd_frame = 8'h50;
+    after_fault(fired, {"frame of type 5 ", when});
+    u_driver.enable = 1'b1;
+    cycles(1000);
+    wait_drained(20000);
+    u_ring.access(8'h02, REG_LATENCY, 32'd100, RING_REFUSED, RING_REFUSED, data, status);
+  endtask
+
+  task automatic expect_fault_counts(input int crc, input int seq, input int naks, input int device_naks, input int replays,
+                                     input int locked, input string when);
+    expect_register(REG_CRC_ERRORS, 32'(crc), {"CRC_ERRORS ", when});
+    expect_register(REG_SEQ_ERRORS, 32'(seq), {"SEQ_ERRORS ", when});
+    expect_register(REG_NAKS_SENT, 32'(naks), {"NAKS_SENT ", when});
+    expect_register(REG_NAKS_RECEIVED, 32'(device_naks), {"NAKS_RECEIVED ", when});
+    expect_register(REG_REPLAYS, 32'(replays), {"REPLAYS ", when});
+    expect_register(REG_LOCKED_WRITES, 32'(locked), {"LOCKED_WRITES ", when});
+    expect_register(REG_RESP_TIMEOUTS, 32'd0, {"RESP_TIMEOUTS ", when});
+    expect_register(REG_ALIGN_LOSSES, 32'd0, {"ALIGN_LOSSES ", when});
+  endtask
+
+  // The faults again with CTRL.counters_hold set. Each counter keeps the count of the round
+  // before, while the device shows that our NAKs and its own went out.
+  task automatic held_faults();
+    int link_naks;
+    int device_naks;
+    clear_counters();
+    fault_round("before the hold");
+    expect_fault_counts(1, 1, 2, 1, 1, 1, "after one round of faults");
+
+    reg_write(REG_CTRL, 32'h3);
+    expect_ctrl("with the counters held");
+    link_naks = u_device.link_naks_received;
+    device_naks = u_device.naks_sent;
+    fault_round("during the hold");
+    check(u_device.link_naks_received >= link_naks + 2,
+          $sformatf("the device received %0d NAKs in the held round, at least 2", u_device.link_naks_received - link_naks));
+    check(u_device.naks_sent >= device_naks + 1,
+          $sformatf("the device sent %0d NAKs in the held round, at least 1", u_device.naks_sent - device_naks));
+    expect_fault_counts(1, 1, 2, 1, 1, 1, "after a round of faults during the hold");
+
+    // a clear during the hold, then the counts after the release
+    reg_write(REG_NAKS_SENT, 32'd0);
+    expect_register(REG_NAKS_SENT, 32'd0, "NAKS_SENT after a clear during the hold");
+    reg_write(REG_CTRL, 32'h1);
+    expect_ctrl("after the release");
+    fault_round("after the release");
+    expect_fault_counts(2, 2, 2, 2, 2, 2, "after a round of faults after the release");
   endtask
 
   // Three ring accesses, the last a refused write. A false access after a reset
@@ -1064,12 +1137,59 @@
     check(change >= 0, "the rise never came before the restart answer four times in a row");
     check(count[ANSWER_FIRST] > 0, "the restart answer was never taken before the rise");
 
+    restart_with_hold();
+
     // long enough for one marker gap after the last restart burst
     u_driver.enable = 1'b1;
     cycles(3500);
     wait_drained(5000);
   endtask
 
+  // A write of 0x3 to a disabled link starts the restart exchange and holds the counters at
+  // once. Writes that leave link_enable at 1 start no exchange, whatever they do to the hold.
+  task automatic restart_with_hold();
+    int fired;
+    int link_naks;
+    int restarts_before;
+    u_driver.enable = 1'b1;
+    cycles(500);
+    disable_link();
+    clear_counters();
+    restarts_before = u_device.restarts_received;
+    reg_write(REG_CTRL, 32'h3);
+    wait_link_up(20000);
+    check(u_device.restarts_received > restarts_before, "no restart frame after a write of 0x3 to CTRL");
+    expect_ctrl("after a restart started with the counters held");
+
+    u_driver.enable = 1'b1;
+    cycles(1000);
+    fired = u_device.faults_fired;
+    link_naks = u_device.link_naks_received;
+    u_device.corrupt_response_number = u_device.sent_total + 40;
+    after_fault(fired, "response CRC error after a restart with the counters held");
+    check(u_device.link_naks_received > link_naks, "no NAK reached the device after a response CRC error during a hold");
+    expect_register(REG_CRC_ERRORS, 32'd0, "CRC_ERRORS after a response CRC error during a hold");
+    expect_register(REG_NAKS_SENT, 32'd0, "NAKS_SENT after a response CRC error during a hold");
+
+    restarts_before = u_device.restarts_received;
+    reg_write(REG_CTRL, 32'h1);
+    expect_ctrl("after the release");
+    cycles(500);
+    reg_write(REG_CTRL, 32'h3);
+    expect_ctrl("after a second hold");
+    cycles(500);
+    reg_write(REG_CTRL, 32'h1);
+    cycles(1500);
+    check(u_device.restarts_received == restarts_before,
+          $sformatf("%0d restart frames after CTRL writes that left link_enable at 1", u_device.restarts_received - restarts_before));
+    fired = u_device.faults_fired;
+    u_device.corrupt_response_number = u_device.sent_total + 40;
+    after_fault(fired, "response CRC error after the release");
+    expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after a response CRC error after the release");
+    expect_counter(REG_NAKS_SENT, 1, 1, "NAKS_SENT after a response CRC error after the release");
+    wait_drained(20000);
+  endtask
+
   task automatic run_drain();
     logic [31:0] status;
     logic [31:0] data;
@@ -1250,7 +1370,7 @@
   // an expiry back by a cycle that the ports do not show. With ring_clk locked to 5 core
   // cycles, a ring access reaches the registers a fixed time after its last byte, and each
   // expiry period can reach one offset in five.
-  task automatic sweep_clear_against_expiry(input int latency);
+  task automatic sweep_clear_against_expiry(input int latency, output int event_offset);
     int          read_saw [int];
     int          clear_left [int];
     int          nak;
@@ -1414,6 +1534,7 @@
       foreach (clear_left[j]) check(!(j > k && clear_left[j] > clear_left[k]),
                                     $sformatf("a clear at offset %0d left %0d and one at %0d left %0d", k, clear_left[k], j, clear_left[j]));
     end
+    event_offset = low;
     if (done) begin
       check(clear_left[low] == 1 && clear_left[high] == 0,
             $sformatf("clears at offsets %0d and %0d left %0d and %0d, reads there missed and saw the expiry, so reads and writes reach the registers at different times",
@@ -1439,6 +1560,157 @@
     join
   endtask
 
+  // CTRL writes and held clears of RESP_TIMEOUTS at set cycles from an expiry. The clear sweep
+  // found the ring offset at which an access meets the expiry in its own cycle, and each case
+  // puts its access at a given number of cycles after that. Any other CTRL write that a case
+  // needs first lands where it falls, and the model takes every access and the expiry in the
+  // order of their cycles. The count is read in the quiet time after each expiry.
+  typedef struct {
+    logic [31:0] from_ctrl;
+    bit          is_clear;
+    logic [31:0] data;
+    int          cycle;
+  } hold_case_t;
+
+  task automatic sweep_hold_against_expiry(input int latency, input int event_offset);
+    hold_case_t     cases [$];
+    bit             done [$];
+    smr_ref_counter swept;
+    int             nak;
+    int             lead;
+    int             first;
+    int             chosen;
+    int             offset;
+    int             after_event;
+    int             left;
+    int             period;
+    bit             applied;
+    longint         expiry_frame;
+    longint         expiry;
+    longint         actual;
+    longint         call;
+    logic [31:0]    count;
+    string          outcomes;
+
+    // set, release, a held clear, and writes that leave the hold as it is
+    for (int cycle = -1; cycle <= 1; cycle++) begin
+      cases.push_back('{32'h1, 1'b0, 32'h3, cycle});
+      cases.push_back('{32'h3, 1'b0, 32'h1, cycle});
+      cases.push_back('{32'h3, 1'b1, 32'h0, cycle});
+    end
+    for (int cycle = -1; cycle <= 0; cycle++) begin
+      cases.push_back('{32'h3, 1'b0, 32'h3, cycle});
+      cases.push_back('{32'h1, 1'b0, 32'h1, cycle});
+    end
+    foreach (cases[i]) done.push_back(1'b0);
+    left = cases.size();
+
+    nak = nak_frames.size();
+    wait_nak(nak, 2000);
+    @(negedge ring_clk);
+    call = core_cycle;
+    reg_read(REG_RESP_TIMEOUTS, count);
+    lead = int'(ring_byte_cycle - call);
+    swept = new(expected_ctrl);
+    swept.value = count;
+
+    outcomes = "";
+    for (period = 0; period < 100 && left > 0; period++) begin
+      expiry_frame = nak_frames[nak] + latency + 46;
+      expiry = frame_end(expiry_frame);
+      applied = 1'b0;
+
+      // a case that starts from the present CTRL, else a write that starts the next case
+      for (int attempt = 0; attempt < 2; attempt++) begin
+        @(negedge ring_clk);
+        first = int'(core_cycle + lead - expiry);
+        chosen = -1;
+        foreach (cases[i]) begin
+          if (chosen < 0 && !done[i] && cases[i].from_ctrl == expected_ctrl.value() &&
+              reachable(event_offset + cases[i].cycle, first)) chosen = i;
+        end
+        if (chosen >= 0 || attempt == 1) break;
+        foreach (cases[i]) begin
+          if (chosen < 0 && !done[i] && cases[i].from_ctrl != expected_ctrl.value()) chosen = i;
+        end
+        if (chosen < 0) break;
+        u_ring.write(REG_CTRL, cases[chosen].from_ctrl);
+        after_event = int'(ring_byte_cycle - expiry) - event_offset;
+        if (after_event >= 0 && !applied) begin
+          swept.count();
+          applied = 1'b1;
+        end
+        expected_ctrl.write(cases[chosen].from_ctrl);
+        chosen = -1;
+      end
+
+      if (chosen >= 0) begin
+        offset = event_offset + cases[chosen].cycle;
+        call = expiry + offset - lead;
+        while (core_cycle < call) @(negedge ring_clk);
+        if (cases[chosen].is_clear) u_ring.write(REG_RESP_TIMEOUTS, cases[chosen].data);
+        else u_ring.write(REG_CTRL, cases[chosen].data);
+        after_event = int'(ring_byte_cycle - expiry) - event_offset;
+        check(after_event == cases[chosen].cycle,
+              $sformatf("access meant for cycle %0d of an expiry came at cycle %0d", cases[chosen].cycle, after_event));
+        if (cases[chosen].is_clear) begin
+          if (after_event > 0 && !applied) swept.count();
+          swept.clear(after_event == 0);
+          applied = applied || after_event >= 0;
+        end else begin
+          if (after_event >= 0 && !applied) begin
+            swept.count();
+            applied = 1'b1;
+          end
+          expected_ctrl.write(cases[chosen].data);
+        end
+      end
+
+      // the expiry as it happened, its NAK, and a read well before the next expiry
+      while (tx_frames <= expiry_frame && core_cycle < expiry + 1000) cycles(1);
+      if (tx_frames <= expiry_frame) begin
+        check(1'b0, $sformatf("frame %0d not sent by cycle %0d", expiry_frame, core_cycle));
+        finish_run();
+      end
+      actual = tx_frame_end[expiry_frame % FRAME_HISTORY];
+      check(actual == expiry, $sformatf("frame %0d ended at cycle %0d, predicted %0d", expiry_frame, actual, expiry));
+      if (!applied) swept.count();
+      wait_nak(nak + 1, 2000);
+      while (core_cycle < actual + 60) @(negedge ring_clk);
+      reg_read(REG_RESP_TIMEOUTS, count);
+      check(ring_byte_cycle - actual >= 40 && ring_byte_cycle - actual <= 200,
+            $sformatf("read after the expiry of cycle %0d sent at cycle %0d, outside the quiet time", actual, ring_byte_cycle));
+      if (chosen >= 0) begin
+        check(count == 32'(swept.value),
+              $sformatf("RESP_TIMEOUTS is %0d after %s %h with CTRL at %h, %0d cycles after an expiry; the model counts %0d",
+                        count, cases[chosen].is_clear ? "a clear" : "a CTRL write of", cases[chosen].data,
+                        cases[chosen].from_ctrl, cases[chosen].cycle, swept.value));
+        outcomes = $sformatf("%s %s %h from CTRL %h at %0d left %0d,", outcomes, cases[chosen].is_clear ? "clear" : "CTRL",
+                             cases[chosen].data, cases[chosen].from_ctrl, cases[chosen].cycle, count);
+        done[chosen] = 1'b1;
+        left--;
+      end else begin
+        check(count == 32'(swept.value),
+              $sformatf("RESP_TIMEOUTS is %0d after an expiry with CTRL at %h; the model counts %0d", count,
+                        expected_ctrl.value(), swept.value));
+      end
+      swept.value = count;
+      nak++;
+    end
+    $display("hold sweep over %0d periods, cycles from the expiry:%s", period, outcomes);
+    check(left == 0, $sformatf("%0d of the hold cases not reached in %0d expiry periods", left, period));
+
+    // released just after a NAK, and NAKS_SENT cleared after the next, because the model judges
+    // a NAK by the hold when it shows on tx, some cycles after the register file counted it
+    nak = nak_frames.size();
+    wait_nak(nak, 2000);
+    reg_write(REG_CTRL, 32'h1);
+    expect_ctrl("after the hold sweep");
+    wait_nak(nak + 1, 2000);
+    reg_write(REG_NAKS_SENT, 32'd0);
+    expected_naks.clear(1'b0);
+  endtask
+
   // Timeouts after a later echo and unknown frames, a sweep of the clear across an expiry, the
   // first ring reads after a ring reset and a core reset, and lane overflows. RESP_TIMEOUTS
   // stops at 0xFFFF by the same counter logic as every other counter, which no run takes that far.
@@ -1450,6 +1722,8 @@
     int          low;
     int          high;
     int          middle;
+    int          event_offset;
+    int          held_from;
     logic [31:0] data;
     u_clocks.ring_core_ratio = 5;
     u_device.marker_interval = 256;
@@ -1494,7 +1768,8 @@
     wait_nak(nak + 1, 2000);
     expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after two timeouts in a lane reset");
     expect_model_counter(REG_SEQ_ERRORS, expected_seq_errors, "SEQ_ERRORS after two timeouts in a lane reset");
-    sweep_clear_against_expiry(64);
+    sweep_clear_against_expiry(64, event_offset);
+    sweep_hold_against_expiry(64, event_offset);
 
     // the rest of the lane reset, the relock and the recovery, from a clear just after a NAK
     nak = nak_frames.size();
@@ -1565,6 +1840,46 @@
     wait_drained(20000);
     expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after the core reset");
 
+    // Timeouts during a hold are lost. A core reset ends the hold, and the timeouts after it
+    // count again.
+    reg_write(REG_CTRL, 32'h3);
+    expect_ctrl("before timeouts during a hold");
+    held_from = expected_timeouts.value;
+    u_driver.enable = 1'b1;
+    cycles(300);
+    naks_are_timeouts = 1'b1;
+    u_device.silent = 1'b1;
+    u_driver.enable = 1'b0;
+    nak = nak_frames.size();
+    wait_nak(nak + 1, 2000);
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after two timeouts during a hold");
+    check(expected_timeouts.value == held_from,
+          $sformatf("the model counted %0d timeouts during a hold", expected_timeouts.value - held_from));
+    read_across_core_release(low, status, data);
+    check(status == RING_OK && data == 32'd0,
+          $sformatf("RESP_TIMEOUTS read %0d with status %0d in the first access after a core reset during a hold", data, status));
+    expect_ctrl("after a core reset during a hold");
+    u_device.silent = 1'b0;
+    wait_restart_after_reset(6000, "link up after a core reset during a hold", waited);
+    u_driver.enable = 1'b1;
+    cycles(300);
+    u_device.silent = 1'b1;
+    u_driver.enable = 1'b0;
+    nak = nak_frames.size();
+    wait_nak(nak + 1, 2000);
+    check(expected_timeouts.value >= 2, $sformatf("only %0d timeouts after a core reset that ended a hold", expected_timeouts.value));
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after a core reset that ended a hold");
+    naks_are_timeouts = 1'b0;
+    u_device.silent = 1'b0;
+    set_core_reset(1'b0);
+    cycles(8);
+    expected_timeouts.reset();
+    set_core_reset(1'b1);
+    wait_restart_after_reset(6000, "link up after the core reset that follows the held timeouts", waited);
+    u_driver.enable = 1'b1;
+    cycles(1000);
+    wait_drained(20000);
+
     // One lane clock stopped for 80 frames with the link idle. The stopped lane holds every
     // four-lane pop, so the others fill and overflow. Each entry dropped before the search flag
     // reaches a lane counts again. That takes about 8 ns, and three entries were seen in every
@@ -1583,6 +1898,28 @@
     end
     for (int lane = 0; lane < 4; lane++)
       expect_register(REG_LANE_OVERFLOWS + 8'(lane), 32'd0, $sformatf("LANE_OVERFLOWS_%0d after its clear", lane));
+
+    // Lanes 3 and 0 stop with the counters held, so every lane overflows during a hold. The
+    // lock is seen lost, and no overflow or loss of lock is counted.
+    reg_write(REG_CTRL, 32'h3);
+    expect_ctrl("before lanes stop during a hold");
+    for (int turn = 0; turn < 2; turn++) begin
+      int          stopped;
+      logic [31:0] status_seen;
+      stopped = turn == 0 ? 3 : 0;
+      u_clocks.lane_skipped_edges[stopped] = 4 * 80;
+      wait (u_clocks.lane_skipped_edges[stopped] == 0);
+      u_device.lane_delay[stopped] -= 80;
+      reg_read(REG_STATUS, status_seen);
+      check(status_seen[1] == 1'b0, $sformatf("lanes still locked after lane %0d stopped during a hold (STATUS %h)", stopped, status_seen));
+      wait_status(32'h3, 4000, $sformatf("relock after lane %0d stopped during a hold", stopped), waited);
+      expect_register(REG_ALIGN_LOSSES, 32'd0, $sformatf("ALIGN_LOSSES after lane %0d stopped during a hold", stopped));
+      for (int lane = 0; lane < 4; lane++)
+        expect_register(REG_LANE_OVERFLOWS + 8'(lane), 32'd0,
+                        $sformatf("LANE_OVERFLOWS_%0d after lane %0d stopped during a hold", lane, stopped));
+    end
+    reg_write(REG_CTRL, 32'h1);
+    expect_ctrl("after the lanes stopped during a hold");
     u_driver.enable = 1'b1;
     cycles(1000);
     wait_drained(20000);
