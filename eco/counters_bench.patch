--- a/design.json
+++ b/design.json
@@ -114,7 +114,8 @@
       "+test=drain",
       "+test=restart",
       "+test=mixed",
-      "+test=xcheck"
+      "+test=xcheck",
+      "+test=counters"
     ]
   },
   "spec": "doc/spec.rst",
--- a/model/smr_ref.sv
+++ b/model/smr_ref.sv
@@ -1,5 +1,5 @@
 `timescale 1ns/1ps
-// Reference model of the memory behind the link, used by the testbench scoreboard
+// Reference model of the memory behind the link and of the error counters
 package smr_ref;
 
   typedef struct {
@@ -93,5 +93,25 @@
     endfunction
 
   endclass
+
+  // One error counter of the register file: 16 bits, stops at 0xFFFF, cleared by a write.
+  // A clear in the cycle of an event leaves 1.
+  class smr_ref_counter;
+
+    int unsigned value = 0;
+
+    function void count();
+      if (value != 16'hFFFF) value++;
+    endfunction
+
+    function void clear(bit with_event);
+      value = with_event ? 1 : 0;
+    endfunction
+
+    function void reset();
+      value = 0;
+    endfunction
+
+  endclass
 
 endpackage
--- a/tb/smr_link_pkg.sv
+++ b/tb/smr_link_pkg.sv
@@ -40,6 +40,7 @@
   localparam logic [7:0] REG_REPLAYS         = 8'h14;
   localparam logic [7:0] REG_LOCKED_WRITES   = 8'h15;
   localparam logic [7:0] REG_ALIGN_LOSSES    = 8'h16;
+  localparam logic [7:0] REG_RESP_TIMEOUTS   = 8'h17;
   localparam logic [7:0] REG_LANE_OVERFLOWS  = 8'h18;
 
   function automatic logic [255:0] marker_frame();
--- a/tb/smr_tb.sv
+++ b/tb/smr_tb.sv
@@ -2,6 +2,7 @@
 // Top-level testbench of the serial memory requester
 module smr_tb;
   import smr_link_pkg::*;
+  import smr_ref::smr_ref_counter;
 
   // core cycles per link frame at the default pace (85 cycles for 32 frames)
   localparam real FRAME_CYCLES = 85.0 / 32.0;
@@ -166,6 +167,56 @@
 
   always @(posedge core_clk) core_cycle++;
 
+  // reference counters
+  smr_ref_counter expected_timeouts = new();
+  smr_ref_counter expected_seq_errors = new();
+  smr_ref_counter expected_naks = new();
+
+  // transmit frames
+  // Frames on tx since the core reset, with the cycle that shows each one's second beat,
+  // and the NAK frames among them. A NAK counts as a response timeout while the test knows
+  // that no received frame can ask for one.
+  localparam int FRAME_HISTORY = 512;
+  longint         tx_frames = 0;
+  longint         tx_frame_end [FRAME_HISTORY];
+  bit             tx_second_beat = 1'b0;
+  logic [127:0]   tx_first_beat;
+  longint         nak_frames [$];
+  longint         nak_cycles [$];
+  bit             naks_are_timeouts = 1'b0;
+
+  always @(negedge core_clk) begin
+    logic [255:0] frame;
+    if (core_rst_n !== 1'b1) begin
+      tx_frames = 0;
+      tx_second_beat = 1'b0;
+      nak_frames.delete();
+      nak_cycles.delete();
+    end else if (tx_valid === 1'b1) begin
+      if (!tx_second_beat) begin
+        tx_first_beat = tx_data;
+      end else begin
+        frame = {lanes_to_logical(tx_data, u_device.lane_order), lanes_to_logical(tx_first_beat, u_device.lane_order)};
+        tx_frame_end[tx_frames % FRAME_HISTORY] = core_cycle;
+        if (frame[239:236] == TYPE_CONTROL && frame[227:224] == CODE_NAK) begin
+          nak_frames.push_back(tx_frames);
+          nak_cycles.push_back(core_cycle);
+          expected_naks.count();
+          if (naks_are_timeouts) expected_timeouts.count();
+        end
+        tx_frames++;
+      end
+      tx_second_beat = !tx_second_beat;
+    end
+  end
+
+  // core cycle in which the ring node sampled the last request byte
+  longint ring_byte_cycle = -1;
+
+  always @(posedge ring_clk) begin
+    if (ring_in_valid === 1'b1) ring_byte_cycle = core_cycle;
+  end
+
   // checks and waits
 
   function automatic void check(input bit condition, input string message);
@@ -227,16 +278,21 @@
   endtask
 
   task automatic clear_counters();
+    for (int address = 8'h10; address <= 8'h1B; address++) reg_write(8'(address), 32'd0);
+    expect_register(REG_RESP_TIMEOUTS, 32'd0, "RESP_TIMEOUTS after a clear");
+  endtask
+
+  // Reads a counter and checks it against the reference model's count.
+  task automatic expect_model_counter(input logic [7:0] address, input smr_ref_counter model, input string name);
     logic [31:0] data;
-    for (int address = 8'h10; address <= 8'h1B; address++) begin
-      if (address == 8'h17) continue;
-      reg_write(8'(address), 32'd0);
-    end
+    reg_read(address, data);
+    check(data == 32'(model.value), $sformatf("%s is %0d, the model counts %0d", name, data, model.value));
   endtask
 
   task automatic expect_clean_link(input string when);
     expect_counter(REG_CRC_ERRORS, 0, 0, {when, " CRC_ERRORS"});
     expect_counter(REG_SEQ_ERRORS, 0, 0, {when, " SEQ_ERRORS"});
+    expect_counter(REG_RESP_TIMEOUTS, 0, 0, {when, " RESP_TIMEOUTS"});
     expect_counter(REG_NAKS_SENT, 0, 0, {when, " NAKS_SENT"});
     expect_counter(REG_NAKS_RECEIVED, 0, 0, {when, " NAKS_RECEIVED"});
     expect_counter(REG_REPLAYS, 0, 0, {when, " REPLAYS"});
@@ -481,6 +537,7 @@
     expect_recovery("response CRC error");
     expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after one bad response");
     expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after one bad response");
+    expect_counter(REG_RESP_TIMEOUTS, 0, 0, "RESP_TIMEOUTS after one bad response");
     expect_counter(REG_NAKS_SENT, 1, 1, "NAKS_SENT after one bad response");
     expect_counter(REG_NAKS_RECEIVED, 0, 0, "NAKS_RECEIVED after one bad response");
     expect_counter(REG_REPLAYS, 0, 0, "REPLAYS after one bad response");
@@ -494,38 +551,46 @@
     expect_counter(REG_REPLAYS, 1, 1, "REPLAYS after a lost request");
     expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after a lost request");
     expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after a lost request");
+    expect_counter(REG_RESP_TIMEOUTS, 0, 0, "RESP_TIMEOUTS after a lost request");
     expect_counter(REG_NAKS_SENT, 0, 0, "NAKS_SENT after a lost request");
 
-    // a bad request whose device NAK is corrupted, recovered by our time-out
+    // A bad request whose device NAK is corrupted, recovered by our time-out. Our NAK for the
+    // CRC error puts us in the drop state, so no later echo counts. The device waits for the
+    // bad request, which our replay after one timeout brings, and answers it within the margin.
     fired = u_device.faults_fired;
     u_device.corrupt_next_request = 1'b1;
     u_device.corrupt_next_nak = 1'b1;
     after_fault(fired + 1, "corrupted device NAK");
     expect_recovery("corrupted device NAK");
     expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after a corrupted device NAK");
-    expect_counter(REG_SEQ_ERRORS, 1, 2, "SEQ_ERRORS after a corrupted device NAK");
+    expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after a corrupted device NAK");
+    expect_counter(REG_RESP_TIMEOUTS, 1, 1, "RESP_TIMEOUTS after a corrupted device NAK");
     expect_counter(REG_REPLAYS, 1, 3, "REPLAYS after a corrupted device NAK");
     expect_counter(REG_NAKS_RECEIVED, 0, 0, "NAKS_RECEIVED after a corrupted device NAK");
     expect_counter(REG_NAKS_SENT, 1, 4, "NAKS_SENT after a corrupted device NAK");
 
-    // a bad response whose NAK is lost on the way to the device
+    // A bad response whose NAK is lost on the way to the device. The later echoes that follow
+    // meet our drop state and are not counted, and the timeout's NAK gets the device's replay.
     fired = u_device.faults_fired;
     u_device.corrupt_response_number = u_device.sent_total + 40;
     u_device.lose_next_link_nak = 1'b1;
     after_fault(fired + 1, "lost NAK");
     expect_recovery("lost NAK");
     expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after a lost NAK");
-    expect_counter(REG_SEQ_ERRORS, 1, 3, "SEQ_ERRORS after a lost NAK");
+    expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after a lost NAK");
+    expect_counter(REG_RESP_TIMEOUTS, 1, 1, "RESP_TIMEOUTS after a lost NAK");
     expect_counter(REG_NAKS_SENT, 2, 5, "NAKS_SENT after a lost NAK");
     clear_counters();
 
-    // a lost response frame
+    // A lost response frame. Traffic runs on, so the next response shows the gap as a later
+    // echo long before the timer could.
     fired = u_device.faults_fired;
     u_device.lose_response_number = u_device.sent_total + 40;
     after_fault(fired, "lost response");
     expect_recovery("lost response");
     expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after a lost response");
-    expect_counter(REG_SEQ_ERRORS, 1, 2, "SEQ_ERRORS after a lost response");
+    expect_counter(REG_SEQ_ERRORS, 1, 1, "SEQ_ERRORS after a lost response");
+    expect_counter(REG_RESP_TIMEOUTS, 0, 0, "RESP_TIMEOUTS after a lost response");
     expect_counter(REG_NAKS_SENT, 1, 2, "NAKS_SENT after a lost response");
     clear_counters();
 
@@ -550,6 +615,7 @@
       expect_counter(REG_SEQ_ERRORS, 1, 1, $sformatf("SEQ_ERRORS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
       expect_counter(REG_NAKS_SENT, 1, 1, $sformatf("NAKS_SENT after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
       expect_counter(REG_CRC_ERRORS, 0, 0, $sformatf("CRC_ERRORS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
+      expect_counter(REG_RESP_TIMEOUTS, 0, 0, $sformatf("RESP_TIMEOUTS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
       expect_counter(REG_REPLAYS, 0, 0, $sformatf("REPLAYS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
       u_driver.enable = 1'b1;
       cycles(1000);
@@ -1143,6 +1209,385 @@
     wait_drained(10000);
   endtask
 
+  // response timeouts
+
+  task automatic wait_nak(input int number, input int limit);
+    int waited;
+    waited = 0;
+    while (nak_frames.size() <= number && waited < limit) begin
+      cycles(1);
+      waited++;
+    end
+    if (nak_frames.size() <= number) begin
+      check(1'b0, $sformatf("NAK %0d since the core reset not sent within %0d cycles", number, limit));
+      finish_run();
+    end
+  endtask
+
+  // Cycle that shows the second beat of a frame, which may lie ahead. At the default PACE
+  // every 32 frames take exactly 85 cycles.
+  function automatic longint frame_end(input longint number);
+    longint back;
+    back = 0;
+    while (number - 32 * back >= tx_frames) back++;
+    return tx_frame_end[(number - 32 * back) % FRAME_HISTORY] + 85 * back;
+  endfunction
+
+  function automatic bit reachable(input int offset, input int first);
+    return offset >= first && (offset - first) % 5 == 0;
+  endfunction
+
+  localparam int NO_ACCESS = 0;
+  localparam int READ_ACCESS = 1;
+  localparam int CLEAR_ACCESS = 2;
+
+  // A read and a clear of RESP_TIMEOUTS land at a swept offset from an expiry, the read after
+  // one expiry and the clear after another, and a read well before the next expiry shows what
+  // each left. The timer restarts with the slot that decides our NAK, two frames ahead of the
+  // NAK on tx, and expires LATENCY + 48 slots later, so the expiry is known to the cycle from
+  // the frames on tx. The NAK itself is no reference, because it waits a varying number of
+  // cycles for the next slot decision. No frame may be received meanwhile, because one can hold
+  // an expiry back by a cycle that the ports do not show. With ring_clk locked to 5 core
+  // cycles, a ring access reaches the registers a fixed time after its last byte, and each
+  // expiry period can reach one offset in five.
+  task automatic sweep_clear_against_expiry(input int latency);
+    int          read_saw [int];
+    int          clear_left [int];
+    int          nak;
+    int          period;
+    int          lead;
+    int          round_trip;
+    int          base;
+    int          first;
+    int          offset;
+    int          target;
+    int          kind;
+    int          low;
+    int          high;
+    bit          have_low;
+    bit          have_high;
+    bit          done;
+    int          lag_low;
+    int          lag_high;
+    int          candidates [4];
+    longint      expiry_frame;
+    longint      expiry;
+    longint      actual;
+    longint      call;
+    logic [31:0] data;
+    logic [31:0] count;
+    string       outcomes;
+
+    // the fixed part of the ring latency, from a read just after a NAK
+    nak = nak_frames.size();
+    wait_nak(nak, 2000);
+    @(negedge ring_clk);
+    call = core_cycle;
+    reg_read(REG_RESP_TIMEOUTS, count);
+    lead = int'(ring_byte_cycle - call);
+    round_trip = int'(u_ring.first_received_edge - u_ring.last_sent_edge);
+    check(count == 32'(expected_timeouts.value),
+          $sformatf("RESP_TIMEOUTS is %0d before the sweep, the model counts %0d", count, expected_timeouts.value));
+    base = int'(count);
+
+    have_low = 1'b0;
+    have_high = 1'b0;
+    low = 0;
+    high = 0;
+    done = 1'b0;
+    lag_low = 1000;
+    lag_high = -1000;
+    for (period = 0; period < 60 && !done; period++) begin
+      expiry_frame = nak_frames[nak] + latency + 46;
+      expiry = frame_end(expiry_frame);
+      @(negedge ring_clk);
+      first = int'(core_cycle + lead - expiry);
+
+      // Reads search for the last offset that misses the expiry, then reads and clears fill
+      // the offsets around it. A clear needs a count of at least 1, so that an expiry that
+      // overrides it shows as 2.
+      kind = NO_ACCESS;
+      offset = 0;
+      if (!have_low || !have_high || high - low > 1) begin
+        target = !have_low && !have_high ? -10 : !have_high ? low + 8 : !have_low ? high - 8 : (low + high) / 2;
+        for (int candidate = first; candidate < first + 200; candidate += 5) begin
+          if ((!have_low || candidate > low) && (!have_high || candidate < high) &&
+              (kind == NO_ACCESS || (candidate - target) * (candidate - target) < (offset - target) * (offset - target))) begin
+            kind = READ_ACCESS;
+            offset = candidate;
+          end
+        end
+      end else begin
+        candidates = '{low, high, low - 1, high + 1};
+        foreach (candidates[i]) begin
+          if (kind == NO_ACCESS && reachable(candidates[i], first)) begin
+            if (!clear_left.exists(candidates[i]) && base >= 1) begin
+              kind = CLEAR_ACCESS;
+              offset = candidates[i];
+            end else if (!read_saw.exists(candidates[i])) begin
+              kind = READ_ACCESS;
+              offset = candidates[i];
+            end
+          end
+        end
+      end
+
+      if (kind != NO_ACCESS) begin
+        call = expiry + offset - lead;
+        while (core_cycle < call) @(negedge ring_clk);
+        if (kind == READ_ACCESS) reg_read(REG_RESP_TIMEOUTS, data);
+        else reg_write(REG_RESP_TIMEOUTS, 32'd0);
+        check(ring_byte_cycle - call == lead,
+              $sformatf("ring access called at cycle %0d sent its last byte %0d cycles later, earlier ones %0d",
+                        call, ring_byte_cycle - call, lead));
+        check(u_ring.first_received_edge - u_ring.last_sent_edge == round_trip,
+              $sformatf("%s of RESP_TIMEOUTS answered %0d ring cycles after its last byte, the first read %0d",
+                        kind == READ_ACCESS ? "read" : "clear", u_ring.first_received_edge - u_ring.last_sent_edge, round_trip));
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
+      wait_nak(nak + 1, 2000);
+      if (nak_cycles[nak + 1] - actual < lag_low) lag_low = int'(nak_cycles[nak + 1] - actual);
+      if (nak_cycles[nak + 1] - actual > lag_high) lag_high = int'(nak_cycles[nak + 1] - actual);
+      while (core_cycle < actual + 60) @(negedge ring_clk);
+      reg_read(REG_RESP_TIMEOUTS, count);
+      check(ring_byte_cycle - actual >= 40 && ring_byte_cycle - actual <= 200,
+            $sformatf("read after the expiry of cycle %0d sent at cycle %0d, outside the quiet time", actual, ring_byte_cycle));
+
+      case (kind)
+        READ_ACCESS: begin
+          check(data == 32'(base) || data == 32'(base + 1),
+                $sformatf("RESP_TIMEOUTS read %0d at offset %0d, %0d before the expiry", data, offset, base));
+          read_saw[offset] = data == 32'(base + 1);
+          if (data == 32'(base)) begin
+            if (!have_low || offset > low) low = offset;
+            have_low = 1'b1;
+          end else begin
+            if (!have_high || offset < high) high = offset;
+            have_high = 1'b1;
+          end
+          check(count == 32'(base + 1), $sformatf("RESP_TIMEOUTS is %0d after one expiry from %0d", count, base));
+        end
+        CLEAR_ACCESS: begin
+          check(count <= 32'd1,
+                $sformatf("RESP_TIMEOUTS is %0d after a clear at offset %0d from an expiry, at most 1", count, offset));
+          clear_left[offset] = int'(count);
+        end
+        default: begin
+          check(count == 32'(base + 1), $sformatf("RESP_TIMEOUTS is %0d after one expiry from %0d", count, base));
+        end
+      endcase
+      base = int'(count);
+      if (have_low && have_high && low >= high) begin
+        check(1'b0, $sformatf("a read at offset %0d missed the expiry and one at %0d saw it", low, high));
+        finish_run();
+      end
+      nak++;
+
+      done = have_low && have_high && high == low + 1;
+      for (int k = low - 1; k <= high + 1; k++) done = done && clear_left.exists(k) && read_saw.exists(k);
+    end
+
+    outcomes = "";
+    foreach (read_saw[k]) begin
+      string seen;
+      seen = read_saw[k] ? "saw" : "missed";
+      outcomes = $sformatf("%s read %0d %s,", outcomes, k, seen);
+    end
+    foreach (clear_left[k]) outcomes = $sformatf("%s clear %0d left %0d,", outcomes, k, clear_left[k]);
+    $display("expiry sweep over %0d periods, offsets from the expiry's frame end:%s ring latency %0d cycles, NAK %0d to %0d cycles after the frame end",
+             period, outcomes, lead, lag_low, lag_high);
+    check(done, $sformatf("the sweep did not reach a read and a clear at offsets %0d to %0d in %0d expiry periods", low - 1, high + 1, period));
+
+    // A read misses the expiry only where a clear keeps it. A clear that keeps it one offset
+    // after a read has missed it met the expiry in its own cycle.
+    foreach (clear_left[k]) begin
+      if (read_saw.exists(k)) check(read_saw[k] || clear_left[k] == 1,
+                                    $sformatf("at offset %0d the read missed the expiry and the clear lost it", k));
+      foreach (clear_left[j]) check(!(j > k && clear_left[j] > clear_left[k]),
+                                    $sformatf("a clear at offset %0d left %0d and one at %0d left %0d", k, clear_left[k], j, clear_left[j]));
+    end
+    if (done) begin
+      check(clear_left[low] == 1 && clear_left[high] == 0,
+            $sformatf("clears at offsets %0d and %0d left %0d and %0d, reads there missed and saw the expiry, so reads and writes reach the registers at different times",
+                      low, high, clear_left[low], clear_left[high]));
+    end
+  endtask
+
+  // The first ring read after a core reset, released a set number of cycles after the read
+  // starts. The count of the reference model goes with the reset.
+  task automatic read_across_core_release(input int delay, output int status, output logic [31:0] data);
+    u_driver.enable = 1'b0;
+    set_core_reset(1'b0);
+    cycles(8);
+    expected_timeouts.reset();
+    @(negedge ring_clk);
+    fork
+      u_ring.access(8'h01, REG_RESP_TIMEOUTS, 32'd0, RING_OK, RING_CORE_IN_RESET, data, status);
+      begin
+        cycles(delay);
+        #0.23;
+        core_rst_n = 1'b1;
+      end
+    join
+  endtask
+
+  // Timeouts after a later echo and unknown frames, a sweep of the clear across an expiry, the
+  // first ring reads after a ring reset and a core reset, and lane overflows. RESP_TIMEOUTS
+  // stops at 0xFFFF by the same counter logic as every other counter, which no run takes that far.
+  task automatic run_counters();
+    int          fired;
+    int          waited;
+    int          nak;
+    int          status;
+    int          low;
+    int          high;
+    int          middle;
+    logic [31:0] data;
+    u_clocks.ring_core_ratio = 5;
+    u_device.marker_interval = 256;
+    u_ring.gap_percent = 0;
+    u_ring.gap_after = -1;
+    start_up();
+    clear_counters();
+    expected_timeouts.reset();
+    expected_seq_errors.reset();
+    expected_naks.reset();
+
+    // a later echo and two unknown frames, each a sequence error and no timeout
+    u_driver.valid_percent = 100;
+    u_driver.enable = 1'b1;
+    cycles(2000);
+    fired = u_device.faults_fired;
+    u_device.lose_response_number = u_device.sent_total + 40;
+    after_fault(fired, "lost response");
+    expected_seq_errors.count();
+    wait_drained(20000);
+    for (int i = 0; i < 2; i++) begin
+      logic [7:0] odd;
+      odd = i == 0 ? 8'h50 : 8'h37;
+      fired = u_device.faults_fired;
+      u_device.odd_frame = odd;
+      after_fault(fired, $sformatf("frame of type %0d code %0d", odd[7:4], odd[3:0]));
+      expected_seq_errors.count();
+    end
+    expect_model_counter(REG_SEQ_ERRORS, expected_seq_errors, "SEQ_ERRORS after a later echo and two unknown frames");
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after a later echo and two unknown frames");
+    expect_model_counter(REG_NAKS_SENT, expected_naks, "NAKS_SENT after a later echo and two unknown frames");
+
+    // Lane 0 reset in mid-traffic: every NAK from here until the link has recovered is a
+    // timeout's.
+    u_driver.enable = 1'b1;
+    cycles(1500);
+    naks_are_timeouts = 1'b1;
+    set_lane_reset(0, 1'b0);
+    cycles(100);
+    u_driver.enable = 1'b0;
+    nak = nak_frames.size();
+    wait_nak(nak + 1, 2000);
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after two timeouts in a lane reset");
+    expect_model_counter(REG_SEQ_ERRORS, expected_seq_errors, "SEQ_ERRORS after two timeouts in a lane reset");
+    sweep_clear_against_expiry(64);
+
+    // the rest of the lane reset, the relock and the recovery, from a clear just after a NAK
+    nak = nak_frames.size();
+    wait_nak(nak, 2000);
+    reg_write(REG_RESP_TIMEOUTS, 32'd0);
+    expected_timeouts.clear(1'b0);
+    wait_nak(nak + 2, 2000);
+    set_lane_reset(0, 1'b1);
+    wait_status(32'h3, 4000, "relock after the lane 0 reset", waited);
+    u_driver.enable = 1'b1;
+    cycles(2000);
+    wait_drained(20000);
+    naks_are_timeouts = 1'b0;
+    check(expected_timeouts.value >= 2, $sformatf("only %0d timeouts after the clear", expected_timeouts.value));
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after the lane reset");
+    expect_model_counter(REG_SEQ_ERRORS, expected_seq_errors, "SEQ_ERRORS after the lane reset");
+    expect_model_counter(REG_NAKS_SENT, expected_naks, "NAKS_SENT after the lane reset");
+    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after the lane reset");
+    expect_counter(REG_ALIGN_LOSSES, 1, 1, "ALIGN_LOSSES after the lane reset");
+
+    // The node takes bytes from the fifth edge after the rise of ring_rst_n, and a ring reset
+    // keeps the counters.
+    set_ring_reset(1'b0);
+    repeat (6) @(posedge ring_clk);
+    set_ring_reset(1'b1);
+    repeat (4) @(posedge ring_clk);
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS in the first cycle after a ring reset");
+    check(u_ring.first_byte_edge == 5,
+          $sformatf("first ring byte after the ring reset taken at edge %0d after release, expected 5", u_ring.first_byte_edge));
+
+    // The latest core release after which the read still finds the core out of reset makes
+    // it the first access that the ring can make. Found with the counter at 0, it is then
+    // repeated with timeouts counted before the reset.
+    low = 1;
+    high = 80;
+    read_across_core_release(low, status, data);
+    check(status == RING_OK, $sformatf("read with the core released %0d cycles after it started has status %0d", low, status));
+    read_across_core_release(high, status, data);
+    check(status == RING_CORE_IN_RESET, $sformatf("read with the core released %0d cycles after it started has status %0d", high, status));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      read_across_core_release(middle, status, data);
+      if (status == RING_OK) low = middle;
+      else high = middle;
+    end
+    wait_restart_after_reset(6000, "link up after the core reset search", waited);
+    u_driver.enable = 1'b1;
+    cycles(300);
+    naks_are_timeouts = 1'b1;
+    u_device.silent = 1'b1;
+    u_driver.enable = 1'b0;
+    nak = nak_frames.size();
+    wait_nak(nak + 1, 2000);
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS before the core reset");
+    check(expected_timeouts.value >= 2, $sformatf("only %0d timeouts before the core reset", expected_timeouts.value));
+    read_across_core_release(low, status, data);
+    check(status == RING_OK && data == 32'd0,
+          $sformatf("RESP_TIMEOUTS read %0d with status %0d in the first access after a core reset, expected 0 with status 0", data, status));
+    read_across_core_release(low + 1, status, data);
+    check(status == RING_CORE_IN_RESET,
+          $sformatf("read with the core released %0d cycles after it started has status %0d, one cycle earlier gave the first access", low + 1, status));
+    $display("core reset: the first ring access after it is a read that started %0d cycles before core_rst_n rose", low);
+    naks_are_timeouts = 1'b0;
+    u_device.silent = 1'b0;
+    wait_restart_after_reset(6000, "link up after the core reset", waited);
+    u_driver.enable = 1'b1;
+    cycles(1000);
+    wait_drained(20000);
+    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after the core reset");
+
+    // One lane clock stopped for 80 frames with the link idle. The stopped lane holds every
+    // four-lane pop, so the others fill and overflow. Each entry dropped before the search flag
+    // reaches a lane counts again. That takes about 8 ns, and three entries were seen in every
+    // case, so up to four are allowed. The device then sends the stopped lane 80 frames ahead
+    // to restore the skew.
+    for (int stopped = 0; stopped < 2; stopped++) begin
+      u_clocks.lane_skipped_edges[stopped] = 4 * 80;
+      wait (u_clocks.lane_skipped_edges[stopped] == 0);
+      u_device.lane_delay[stopped] -= 80;
+      wait_status(32'h3, 4000, $sformatf("relock after lane %0d stopped", stopped), waited);
+      expect_counter(REG_ALIGN_LOSSES, 1, 1, $sformatf("ALIGN_LOSSES after lane %0d stopped", stopped));
+      expect_counter(REG_CRC_ERRORS, 0, 0, $sformatf("CRC_ERRORS after lane %0d stopped", stopped));
+      for (int lane = 0; lane < 4; lane++)
+        expect_counter(REG_LANE_OVERFLOWS + 8'(lane), lane == stopped ? 0 : 1, lane == stopped ? 0 : 4,
+                       $sformatf("LANE_OVERFLOWS_%0d after lane %0d stopped", lane, stopped));
+    end
+    for (int lane = 0; lane < 4; lane++)
+      expect_register(REG_LANE_OVERFLOWS + 8'(lane), 32'd0, $sformatf("LANE_OVERFLOWS_%0d after its clear", lane));
+    u_driver.enable = 1'b1;
+    cycles(1000);
+    wait_drained(20000);
+  endtask
+
   // end of run
 
   task automatic finish_run();
@@ -1196,6 +1641,7 @@
       "restart":  run_restart();
       "mixed":    run_mixed();
       "xcheck":   run_xcheck();
+      "counters": run_counters();
       default: begin
         failures++;
         $error("unknown test %s", test_name);
--- a/tb/smr_tb_clocks.sv
+++ b/tb/smr_tb_clocks.sv
@@ -10,10 +10,16 @@
   real lane_period_ns = 1.25;
   real ring_period_ns = 4.0;
 
+  // When set at time zero, ring_clk is this many core periods and phase-locked to core_clk.
+  int  ring_core_ratio = 0;
+
   // set at time zero by the test, read once the clocks start
   real lane_ppm [4] = '{0.0, 0.0, 0.0, 0.0};
   real lane_phase_ns [4] = '{0.11, 0.47, 0.83, 0.29};
 
+  // edges that a lane clock leaves out, as when the PHY loses the lane for a while
+  int  lane_skipped_edges [4] = '{0, 0, 0, 0};
+
   initial begin
     core_clk = 1'b0;
     rx_clk = 4'b0000;
@@ -33,10 +39,16 @@
     end
   end
 
+  // The ring clock starts 0.3 ns after the core clock, so a locked one keeps its edges
+  // 0.3 ns after core edges, away from every edge that samples a crossing.
   initial begin
-    #1.3;
+    realtime next_edge;
+    #1;
+    if (ring_core_ratio > 0) ring_period_ns = ring_core_ratio * core_period_ns;
+    next_edge = $realtime + 0.3;
     forever begin
-      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
+      next_edge = next_edge + ring_period_ns / 2.0;
+      #(next_edge - $realtime) ring_clk = ~ring_clk;
     end
   end
 
@@ -51,7 +63,9 @@
       next_edge = $realtime + lane_phase_ns[lane];
       forever begin
         next_edge = next_edge + half_period;
-        #(next_edge - $realtime) rx_clk[lane] = ~rx_clk[lane];
+        #(next_edge - $realtime);
+        if (lane_skipped_edges[lane] > 0) lane_skipped_edges[lane]--;
+        else rx_clk[lane] = ~rx_clk[lane];
       end
     end
   end
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -4,7 +4,7 @@
 
 root=$(cd "$(dirname "$0")/.." && pwd)
 build=${BENCH_BUILD:-$root/build/tb}
-runs=${BENCH_RUNS:-"workload latency slow skew faults resets offsets drain restart mixed xcheck"}
+runs=${BENCH_RUNS:-"workload latency slow skew faults resets offsets drain restart mixed xcheck counters"}
 
 mkdir -p "$build"
 cd "$root" || exit 1
