`timescale 1ns/1ps
// Link recovery and response-port testbench, built from the parts of the top-level bench
module smr_fault_tb #(
  parameter int WINDOW = 16
);
  import smr_link_pkg::*;

  // core cycles per link frame at the default pace (85 cycles for 32 frames)
  localparam real FRAME_CYCLES = 85.0 / 32.0;

  logic         core_clk;
  logic [3:0]   rx_clk;
  logic         ring_clk;

  // Every reset pin falls before the first clock edge, so the synchronizers see a real fall.
  logic         core_rst_n = 1'b1;
  logic [3:0]   rx_rst_n = 4'b1111;
  logic         ring_rst_n = 1'b1;

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    ring_rst_n = 1'b0;
  end

  logic [31:0]  device_rx_data [4];
  logic [31:0]  rx_data [4];
  logic [127:0] tx_data;
  logic         tx_valid;
  logic [127:0] device_tx_data;

  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_op;
  logic [15:0]  req_tag;
  logic [21:0]  req_addr;
  logic [63:0]  req_data;

  logic         driver_valid;
  logic [1:0]   driver_op;
  logic [15:0]  driver_tag;
  logic [21:0]  driver_addr;
  logic [63:0]  driver_data;

  logic         resp_valid;
  logic         resp_ready;
  logic [15:0]  resp_tag;
  logic [3:0]   resp_status;
  logic [63:0]  resp_data;

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic [15:0]  scan_out;

  smr_tb_clocks u_clocks (
    .core_clk (core_clk),
    .rx_clk   (rx_clk),
    .ring_clk (ring_clk)
  );

  smr #(
    .WINDOW(WINDOW)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_tag       (resp_tag),
    .resp_status    (resp_status),
    .resp_data      (resp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  smr_tb_driver u_driver (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_ready  (req_ready),
    .req_valid  (driver_valid),
    .req_op     (driver_op),
    .req_tag    (driver_tag),
    .req_addr   (driver_addr),
    .req_data   (driver_data)
  );

  // commands of our own, offered in place of the driver's
  bit           own_active = 1'b0;
  logic         own_valid = 1'b0;
  logic [1:0]   own_op = '0;
  logic [15:0]  own_tag = '0;
  logic [21:0]  own_addr = '0;
  logic [63:0]  own_data = '0;

  assign req_valid = own_active ? own_valid : driver_valid;
  assign req_op = own_active ? own_op : driver_op;
  assign req_tag = own_active ? own_tag : driver_tag;
  assign req_addr = own_active ? own_addr : driver_addr;
  assign req_data = own_active ? own_data : driver_data;

  smr_tb_monitor u_monitor (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_ready      (req_ready),
    .resp_valid     (resp_valid),
    .resp_tag       (resp_tag),
    .resp_status    (resp_status),
    .resp_data      (resp_data),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .ring_out_valid (ring_out_valid),
    .resp_ready     (resp_ready)
  );

  smr_tb_scoreboard u_scoreboard (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_tag     (req_tag),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_tag    (resp_tag),
    .resp_status (resp_status),
    .resp_data   (resp_data)
  );

  // The monitor reads the device's fault count by the path smr_tb.u_device, so the device
  // stands in a block of that name.
  begin : smr_tb
    smr_tb_device u_device (
      .core_clk (core_clk),
      .tx_data  (device_tx_data),
      .tx_valid (tx_valid),
      .rx_clk   (rx_clk),
      .rx_data0 (device_rx_data[0]),
      .rx_data1 (device_rx_data[1]),
      .rx_data2 (device_rx_data[2]),
      .rx_data3 (device_rx_data[3])
    );
  end

  smr_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  string   test_name = "nak_chain";
  int      failures = 0;
  longint  core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  // transmit bit flip
  // One bit of lane 2 in the second beat of an idle frame is flipped on its way to the device.
  // Beat 0 of an idle frame is all zero, and its beat 1 holds only the CRC, so that beat
  // alone marks the frame.
  bit           flip_armed = 1'b0;
  logic [127:0] flip_mask = '0;
  longint       flip_cycle = -1;
  logic [127:0] idle_second_beat;

  assign device_tx_data = tx_data ^ flip_mask;

  always @(negedge core_clk) begin
    idle_second_beat = lanes_to_physical(idle_frame()[255:128], smr_tb.u_device.lane_order);
    flip_mask = '0;
    if (flip_armed && tx_valid === 1'b1 && tx_data === idle_second_beat) begin
      flip_mask[64 + 5] = 1'b1;
      flip_armed = 1'b0;
      flip_cycle = core_cycle;
    end
  end

  // receive lane garbage
  // A garbled lane carries random words that are never a marker word, so it can never lock.
  bit [3:0]     garbled = 4'b0000;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_fault
    logic [31:0] garbage = '0;
    always @(negedge rx_clk[lane]) begin
      garbage = $urandom();
      if (garbage == MARKER_LO || garbage == MARKER_HI) garbage = ~garbage;
    end
    assign rx_data[lane] = garbled[lane] ? garbage : device_rx_data[lane];
  end

  // dead-link count
  // The count is followed from the design's own lock, marker, expiry and accept strobes,
  // because a silent device or a lane in reset shows none of them at the ports. The expiry
  // that raises link_dead must be the fourth in a row that counts.
  bit      count_watch = 1'b0;
  int      unlocked_markers = 0;
  int      counted_expiries = 0;
  int      expiries_at_dead = -1;
  longint  lock_lost_cycle = -1;
  longint  sixteenth_marker_cycle = -1;
  longint  first_unknown_cycle = -1;

  task automatic start_count_watch();
    unlocked_markers = 0;
    counted_expiries = 0;
    expiries_at_dead = -1;
    lock_lost_cycle = -1;
    sixteenth_marker_cycle = -1;
    first_unknown_cycle = -1;
    count_watch = 1'b1;
  endtask

  always @(posedge core_clk) begin
    bit counts;
    if (count_watch) begin
      if (dut.link_dead === 1'b1 && expiries_at_dead < 0) expiries_at_dead = counted_expiries;
      if (resp_valid === 1'b1 && resp_ready === 1'b1 && resp_status == 4'd9 && first_unknown_cycle < 0)
        first_unknown_cycle = core_cycle;

      counts = dut.rx_locked === 1'b1 || unlocked_markers == 16;
      if (dut.u_rxchk.accept_valid === 1'b1) counted_expiries = 0;
      else if (dut.u_rxchk.timeout_fire === 1'b1 && counts) counted_expiries++;

      if (dut.rx_locked === 1'b1) begin
        unlocked_markers = 0;
      end else if (dut.marker_sent === 1'b1 && unlocked_markers < 16) begin
        unlocked_markers++;
        if (unlocked_markers == 16) sixteenth_marker_cycle = core_cycle;
      end
      if (dut.rx_locked !== 1'b1 && lock_lost_cycle < 0) lock_lost_cycle = core_cycle;
    end
  end

  // response port rule
  // While resp_ready is 1 and responses are queued, resp_valid must be 1. A response counts
  // as queued from the cycle after its write into the response queue until it is taken. The
  // port does not show the write, so the queue's write strobe is read inside the design.
  int      queued = 0;
  longint  write_cycles [$];
  longint  rule_checked = 0;
  int      rule_errors = 0;
  longint  first_rule_error = -1;
  bit      last_ready = 1'b0;
  bit      rule_started = 1'b0;

  // Takes after which a queued response is due in the next cycle with resp_ready 1, by the
  // age of that response in the next cycle (1, 2, 3, 4 or more cycles since its write) and
  // by resp_ready in the cycle before the take.
  longint  follow_count [4][2];
  bit      follow_due = 1'b0;
  int      follow_age = 0;
  bit      follow_prior = 1'b0;

  initial foreach (follow_count[age, prior]) follow_count[age][prior] = 0;

  always @(posedge core_clk) begin
    bit take;
    if (core_rst_n !== 1'b1) begin
      queued = 0;
      write_cycles.delete();
      follow_due = 1'b0;
      rule_started = 1'b1;
    end else if (rule_started) begin
      if (queued > 0 && resp_ready === 1'b1) begin
        rule_checked++;
        if (resp_valid !== 1'b1) begin
          rule_errors++;
          if (first_rule_error < 0) first_rule_error = core_cycle;
          if (rule_errors <= 10)
            $error("port rule: resp_valid 0 with resp_ready 1 and %0d responses queued, the oldest written %0d cycles ago",
                   queued, core_cycle - write_cycles[0]);
        end
      end
      if (follow_due && resp_ready === 1'b1) follow_count[follow_age][follow_prior]++;
      follow_due = 1'b0;

      take = resp_valid === 1'b1 && resp_ready === 1'b1;
      if (take) begin
        if (queued == 0) begin
          rule_errors++;
          $error("port rule: a response was taken with none written");
        end else begin
          queued--;
          void'(write_cycles.pop_front());
        end
      end
      if (dut.u_respq.resp_write_valid === 1'b1) begin
        queued++;
        write_cycles.push_back(core_cycle);
      end
      if (take && queued > 0) begin
        follow_due = 1'b1;
        follow_age = int'(core_cycle + 1 - write_cycles[0]);
        if (follow_age > 4) follow_age = 4;
        follow_age = follow_age - 1;
        follow_prior = last_ready;
      end
    end
    last_ready = resp_ready === 1'b1;
  end

  // checks and waits

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("%s: %s", test_name, message);
    end
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Reset pins change a quarter period after a rising edge of their own clock.
  task automatic set_core_reset(input bit level);
    @(posedge core_clk);
    #0.23;
    core_rst_n = level;
  endtask

  task automatic set_lane_reset(input int lane, input bit level);
    @(posedge rx_clk[lane]);
    #0.3;
    rx_rst_n[lane] = level;
  endtask

  task automatic set_ring_reset(input bit level);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = level;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    u_ring.read(address, data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    u_ring.write(address, data);
  endtask

  function automatic int frames_to_cycles(input int frames);
    return int'(frames * FRAME_CYCLES);
  endfunction

  // Polls STATUS until the given bits are all set; returns the cycles it took.
  task automatic wait_status(input logic [31:0] mask, input int limit, input string what, output int waited);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    status = '0;
    while ((status & mask) != mask && core_cycle - start < limit) reg_read(REG_STATUS, status);
    waited = int'(core_cycle - start);
    check((status & mask) == mask, $sformatf("%s not reached within %0d cycles (STATUS %h)", what, limit, status));
  endtask

  task automatic wait_drained(input int limit);
    longint start;
    start = core_cycle;
    u_driver.enable = 1'b0;
    while ((u_scoreboard.pending > 0 || driver_valid) && core_cycle - start < limit) cycles(16);
    check(u_scoreboard.pending == 0,
          $sformatf("%0d commands still unanswered %0d cycles after the requests stopped", u_scoreboard.pending, limit));
  endtask

  task automatic disable_link();
    logic [31:0] status;
    wait_drained(20000);
    reg_write(REG_CTRL, 32'd0);
    reg_read(REG_STATUS, status);
    check(status[23:16] == 8'd0 && status[3] == 1'b0, $sformatf("link disabled and drained but STATUS is %h", status));
  endtask

  task automatic enable_link();
    int waited;
    reg_write(REG_CTRL, 32'd1);
    wait_status(32'h3, 20000, "link up", waited);
  endtask

  // MARKER_INTERVAL on both sides. The device judges our marker spacing again from the
  // restart burst on.
  task automatic set_marker_interval(input int interval);
    disable_link();
    reg_write(REG_MARKER_INTERVAL, 32'(interval));
    smr_tb.u_device.our_marker_interval = interval;
    smr_tb.u_device.marker_check_on = 1'b0;
    enable_link();
  endtask

  task automatic start_up();
    int waited;
    smr_tb.u_device.burst_left = 0;
    cycles(20);
    for (int lane = 0; lane < 4; lane++) set_lane_reset(lane, 1'b1);
    set_ring_reset(1'b1);
    cycles(5);
    set_core_reset(1'b1);
    cycles(40);
    smr_tb.u_device.burst_left = 4;
    smr_tb.u_device.marker_count = smr_tb.u_device.marker_interval;
    wait_status(32'h3, 16000, "link up after the core reset", waited);
  endtask

  // LATENCY 64, lanes 1 to 3 late by 35, 24 and 15 lane words, and markers at the given
  // interval both ways
  task automatic start_link(input int interval);
    smr_tb.u_device.marker_interval = interval;
    smr_tb.u_device.lane_delay = '{0, 35, 24, 15};
    start_up();
    if (interval != 1024) set_marker_interval(interval);
  endtask

  // Commands completed per 1000 core cycles in a window of full load.
  task automatic measure(input int window, output real per_kcycle);
    int first;
    first = u_scoreboard.answered;
    cycles(window);
    per_kcycle = real'(u_scoreboard.answered - first) * 1000.0 / real'(window);
  endtask

  task automatic full_load();
    u_monitor.ready_mode = 0;
    u_driver.valid_percent = 100;
    u_driver.enable = 1'b1;
  endtask

  task automatic read_counter(input logic [7:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  // device NAKs, our replays, and the counters that show how the link recovered
  typedef struct {
    int device_naks;
    int naks_received;
    int replays;
    int timeouts;
    int naks_sent;
  } link_counts_t;

  task automatic read_link_counts(output link_counts_t counts);
    counts.device_naks = smr_tb.u_device.naks_sent;
    read_counter(REG_NAKS_RECEIVED, counts.naks_received);
    read_counter(REG_REPLAYS, counts.replays);
    read_counter(REG_RESP_TIMEOUTS, counts.timeouts);
    read_counter(REG_NAKS_SENT, counts.naks_sent);
  endtask

  function automatic link_counts_t counts_since(input link_counts_t at_start, input link_counts_t at_end);
    link_counts_t delta;
    delta.device_naks = at_end.device_naks - at_start.device_naks;
    delta.naks_received = at_end.naks_received - at_start.naks_received;
    delta.replays = at_end.replays - at_start.replays;
    delta.timeouts = at_end.timeouts - at_start.timeouts;
    delta.naks_sent = at_end.naks_sent - at_start.naks_sent;
    return delta;
  endfunction

  // device NAKs and replays

  // The measured window opens 1,500 cycles (565 frames) after the load starts. That leaves
  // room for two device NAK round trips (about 45 frames each at this skew) and two replays
  // of the roughly 105 frames outstanding at line rate.
  localparam int RECOVERY_CYCLES = 1500;
  localparam int MEASURE_CYCLES = 2000;

  task automatic nak_chain_episode(input int delay);
    link_counts_t at_start;
    link_counts_t at_end;
    link_counts_t delta;
    logic [31:0]  status;
    int           bad_before;
    real          figure;

    // idle link, nothing outstanding, next_seq 0 after the restart
    disable_link();
    enable_link();
    cycles(200);
    reg_read(REG_STATUS, status);
    check(status[23:16] == 8'd0 && status[1:0] == 2'b11, $sformatf("delay %0d: link not up and idle before the flip (STATUS %h)", delay, status));
    read_link_counts(at_start);
    bad_before = smr_tb.u_device.bad_frames;

    flip_armed = 1'b1;
    wait (!flip_armed);
    while (core_cycle < flip_cycle + delay) @(posedge core_clk);
    full_load();
    cycles(RECOVERY_CYCLES);
    measure(MEASURE_CYCLES, figure);
    wait_drained(30000);
    cycles(300);
    read_link_counts(at_end);
    delta = counts_since(at_start, at_end);

    $display("FIGURE nak_chain WINDOW %0d delay %0d device_naks %0d replays %0d naks_received %0d timeouts %0d commands_per_1000 %0d",
             WINDOW, delay, delta.device_naks, delta.replays, delta.naks_received, delta.timeouts, int'(figure));
    check(smr_tb.u_device.bad_frames - bad_before == 1,
          $sformatf("delay %0d: the device counted %0d bad frames, the flip makes one", delay, smr_tb.u_device.bad_frames - bad_before));
    check(delta.device_naks <= 2, $sformatf("delay %0d: %0d device NAKs, at most 2", delay, delta.device_naks));
    check(delta.replays <= 2, $sformatf("delay %0d: %0d replays, at most 2", delay, delta.replays));
    check(figure >= 740.0, $sformatf("delay %0d: %.1f commands per 1000 cycles after recovery, goal 740", delay, figure));
  endtask

  task automatic run_nak_chain();
    int first_delay;
    int last_delay;
    first_delay = 0;
    last_delay = 11;
    if ($value$plusargs("first_delay=%d", first_delay)) ;
    if ($value$plusargs("last_delay=%d", last_delay)) ;
    start_link(128);
    for (int delay = first_delay; delay <= last_delay; delay++) nak_chain_episode(delay);
  endtask

  // A request frame lost on the way to the device, or damaged there, is replayed once on
  // the device's NAK, and no response timer expires.
  task automatic run_nak_lost_request();
    link_counts_t at_start;
    link_counts_t at_end;
    link_counts_t delta;
    int           fired;
    longint       start;
    start_link(128);
    full_load();
    cycles(2000);
    for (int round = 0; round < 4; round++) begin
      read_link_counts(at_start);
      fired = smr_tb.u_device.faults_fired;

      // each round meets the slot pattern at another phase
      cycles(37 * round);
      if (round % 2 == 0) smr_tb.u_device.lose_next_request = 1'b1;
      else smr_tb.u_device.corrupt_next_request = 1'b1;
      start = core_cycle;
      while (smr_tb.u_device.faults_fired == fired && core_cycle - start < 5000) cycles(1);
      check(smr_tb.u_device.faults_fired > fired, $sformatf("round %0d: the request fault never fired", round));
      cycles(2500);
      read_link_counts(at_end);
      delta = counts_since(at_start, at_end);
      $display("FIGURE nak_lost_request WINDOW %0d round %0d %s device_naks %0d naks_received %0d replays %0d timeouts %0d",
               WINDOW, round, round % 2 == 0 ? "lost" : "damaged", delta.device_naks, delta.naks_received, delta.replays,
               delta.timeouts);
      check(delta.naks_received == 1, $sformatf("round %0d: NAKS_RECEIVED rose by %0d, expected 1", round, delta.naks_received));
      check(delta.replays == 1, $sformatf("round %0d: REPLAYS rose by %0d, expected 1", round, delta.replays));
      check(delta.timeouts == 0, $sformatf("round %0d: RESP_TIMEOUTS rose by %0d, expected 0", round, delta.timeouts));
    end
    wait_drained(30000);
  endtask

  // A replay's shadow ends 255 slots after the replay starts. With no frame sent since, the
  // next request frame is the one after the replay's copies, and when it is lost later than
  // that, the device's NAK for it is replayed at once, with no timeout.
  task automatic run_nak_after_shadow();
    link_counts_t at_start;
    link_counts_t at_end;
    link_counts_t delta;
    int           fired;
    start_link(128);
    for (int round = 0; round < 3; round++) begin
      read_link_counts(at_start);
      fired = smr_tb.u_device.faults_fired;
      smr_tb.u_device.lose_next_request = 1'b1;
      full_load();
      cycles(40);
      wait_drained(5000);
      check(smr_tb.u_device.faults_fired == fired + 1, $sformatf("round %0d: the request was not lost", round));

      // idle for over 255 slots
      cycles(1000);
      read_link_counts(at_end);
      delta = counts_since(at_start, at_end);
      $display("FIGURE nak_after_shadow WINDOW %0d round %0d device_naks %0d naks_received %0d replays %0d timeouts %0d",
               WINDOW, round, delta.device_naks, delta.naks_received, delta.replays, delta.timeouts);
      check(delta.naks_received == 1, $sformatf("round %0d: NAKS_RECEIVED rose by %0d, expected 1", round, delta.naks_received));
      check(delta.replays == 1, $sformatf("round %0d: REPLAYS rose by %0d, expected 1", round, delta.replays));
      check(delta.timeouts == 0, $sformatf("round %0d: RESP_TIMEOUTS rose by %0d, expected 0", round, delta.timeouts));
    end
  endtask

  // One response lost and our NAK for it lost too, so only the response timer recovers. The
  // faults themselves make the device send no NAK, and the timeout's replay may cost one.
  // At full load that replay outlasts the device NAK's round trip, so the NAK names a frame
  // not yet sent and asks for nothing. Under light load the replay is short, so the faults
  // come under both loads. Full load follows for the measurement.
  task automatic nak_after_timeout_episode(input int load, input int shift);
    link_counts_t at_start;
    link_counts_t at_end;
    link_counts_t delta;
    int           fired;
    longint       start;
    real          figure;
    wait_drained(30000);
    read_link_counts(at_start);
    full_load();
    u_driver.valid_percent = load;
    cycles(500);
    fired = smr_tb.u_device.faults_fired;
    smr_tb.u_device.lose_response_number = smr_tb.u_device.sent_total + 10 + shift;
    smr_tb.u_device.lose_next_link_nak = 1'b1;
    start = core_cycle;
    while (smr_tb.u_device.faults_fired < fired + 2 && core_cycle - start < 5000) cycles(1);
    check(smr_tb.u_device.faults_fired == fired + 2,
          $sformatf("load %0d shift %0d: %0d of the two faults fired", load, shift, smr_tb.u_device.faults_fired - fired));
    cycles(1000);
    full_load();
    cycles(RECOVERY_CYCLES);
    measure(MEASURE_CYCLES, figure);
    read_link_counts(at_end);
    delta = counts_since(at_start, at_end);
    $display("FIGURE nak_after_timeout WINDOW %0d load %0d shift %0d device_naks %0d replays %0d naks_received %0d timeouts %0d naks_sent %0d commands_per_1000 %0d",
             WINDOW, load, shift, delta.device_naks, delta.replays, delta.naks_received, delta.timeouts, delta.naks_sent, int'(figure));
    check(delta.timeouts >= 1,
          $sformatf("load %0d shift %0d: RESP_TIMEOUTS rose by %0d, the lost NAK leaves the recovery to the timer", load, shift, delta.timeouts));
    check(delta.device_naks <= 1, $sformatf("load %0d shift %0d: %0d device NAKs, at most 1", load, shift, delta.device_naks));
    check(delta.replays <= 2, $sformatf("load %0d shift %0d: %0d replays, at most 2", load, shift, delta.replays));
    check(figure >= 740.0, $sformatf("load %0d shift %0d: %.1f commands per 1000 cycles after recovery, goal 740", load, shift, figure));
  endtask

  task automatic run_nak_after_timeout();
    int loads [2] = '{100, 5};
    start_link(128);
    foreach (loads[i])
      for (int shift = 0; shift < 6; shift++) nak_after_timeout_episode(loads[i], shift);
    wait_drained(30000);
  endtask

  // draining across lane faults

  typedef struct {
    int     outstanding_before;
    int     outstanding;
    longint fault_cycle;
    longint release_cycle;
    longint dead_cycle;
    longint locked_cycle;
    longint unlocked_cycle;
    longint drained_cycle;
    logic [31:0] last_status;
  } drain_record_t;

  // Full load for 1,500 cycles, then the link is disabled with the responses still due. At
  // full load the count of outstanding frames is steady, so a read just before the write
  // gives the count that the write meets.
  task automatic load_and_disable(output drain_record_t record);
    logic [31:0] status;
    full_load();
    cycles(1500);
    reg_read(REG_STATUS, status);
    record.outstanding_before = int'(status[23:16]);
    reg_write(REG_CTRL, 32'd0);
    u_driver.enable = 1'b0;
    reg_read(REG_STATUS, status);
    record.outstanding = int'(status[23:16]);
    check(status[3] == 1'b1 && status[23:16] != 8'd0, $sformatf("not draining after the disable (STATUS %h)", status));
    record.dead_cycle = -1;
    record.locked_cycle = -1;
    record.unlocked_cycle = -1;
    record.drained_cycle = -1;
    record.release_cycle = -1;
  endtask

  // Polls STATUS until draining ends or the limit passes, noting when the link died, when
  // the lanes locked after the release, and when draining ended. link_dead holds until the
  // next restart, so the polling cannot miss it.
  task automatic watch_drain(inout drain_record_t record, input longint limit_cycle);
    logic [31:0] status;
    status = 32'h8;
    while (core_cycle < limit_cycle) begin
      reg_read(REG_STATUS, status);
      if (status[4] && record.dead_cycle < 0) record.dead_cycle = core_cycle;
      if (!status[1] && record.unlocked_cycle < 0) record.unlocked_cycle = core_cycle;
      if (status[1] && record.locked_cycle < 0 && record.release_cycle >= 0 && core_cycle > record.release_cycle)
        record.locked_cycle = core_cycle;
      if (!status[3] && status[23:16] == 8'd0) begin
        record.drained_cycle = core_cycle;
        break;
      end
    end
    record.last_status = status;
  endtask

  function automatic longint since(input longint cycle, input longint from);
    return cycle < 0 ? -1 : cycle - from;
  endfunction

  // Afterwards the link is enabled again and the commands queued meanwhile complete.
  task automatic resume_link();
    enable_link();
    u_driver.enable = 1'b1;
    cycles(500);
    wait_drained(30000);
  endtask

  // One lane held in reset while the link drains. The lanes must lock again, and every
  // command must get its own result from the recovered link.
  task automatic drain_across_lane_reset(input int interval, input int reset_cycles);
    drain_record_t record;
    int            timeouts;
    int            lock_frames;
    int            recovery_frames;
    int            unknown_before;
    start_link(interval);
    reg_write(REG_RESP_TIMEOUTS, 32'd0);
    unknown_before = u_scoreboard.answered_unknown;
    load_and_disable(record);
    record.fault_cycle = core_cycle;
    set_lane_reset(1, 1'b0);
    cycles(reset_cycles);
    set_lane_reset(1, 1'b1);
    record.release_cycle = core_cycle;

    // Lock takes up to two marker intervals and about 40 frames, and the recovery a few
    // response timeouts more.
    lock_frames = 2 * interval + 64;
    recovery_frames = 8 * (64 + 48);
    watch_drain(record, record.release_cycle + frames_to_cycles(lock_frames + recovery_frames));
    read_counter(REG_RESP_TIMEOUTS, timeouts);
    $display("FIGURE %s WINDOW %0d marker_interval %0d reset_cycles %0d outstanding_at_disable %0d timeouts %0d locked_after_release %0d dead_after_fault %0d drained_after_fault %0d unknown_answers %0d status %h",
             test_name, WINDOW, interval, reset_cycles, record.outstanding_before, timeouts,
             since(record.locked_cycle, record.release_cycle), since(record.dead_cycle, record.fault_cycle),
             since(record.drained_cycle, record.fault_cycle), u_scoreboard.answered_unknown - unknown_before, record.last_status);
    check(record.dead_cycle < 0 && record.last_status[4] == 1'b0,
          $sformatf("STATUS.link_dead rose %0d cycles after the lane reset began", since(record.dead_cycle, record.fault_cycle)));
    check(record.drained_cycle >= 0, $sformatf("still draining %0d frames after the lane reset ended (STATUS %h)",
                                               lock_frames + recovery_frames, record.last_status));
    check(record.last_status[1] == 1'b1, $sformatf("lanes not locked at the end of the drain (STATUS %h)", record.last_status));
    resume_link();
  endtask

  // The device stops answering while the lanes stay locked, so the link must be declared dead
  // and every command of an outstanding frame answered UNKNOWN.
  task automatic drain_until_dead(input bit lanes_garbled);
    drain_record_t record;
    logic [31:0]   status;
    int            frames_at_fault;
    int            timeouts;
    int            unknown_before;
    int            limit_frames;
    start_link(128);
    reg_write(REG_RESP_TIMEOUTS, 32'd0);
    unknown_before = u_scoreboard.answered_unknown;
    load_and_disable(record);
    u_scoreboard.unknown_allowed = 1'b1;
    start_count_watch();
    record.fault_cycle = core_cycle;
    if (lanes_garbled) garbled[2] = 1'b1;
    else smr_tb.u_device.silent = 1'b1;

    // Responses already on the lanes are still taken, so the count settles a round trip later.
    cycles(400);
    reg_read(REG_STATUS, status);
    frames_at_fault = int'(status[23:16]);

    limit_frames = 8 * 128 + 8 * (64 + 48);
    // lock lost within two intervals and 64 frames, then 16 markers, four timeouts and 64 frames
    if (lanes_garbled) limit_frames = (2 * 128 + 64) + 16 * 128 + 4 * (64 + 48) + 64;
    watch_drain(record, record.fault_cycle + frames_to_cycles(limit_frames));
    count_watch = 1'b0;
    read_counter(REG_RESP_TIMEOUTS, timeouts);
    $display("FIGURE %s WINDOW %0d outstanding_at_disable %0d outstanding_after_fault %0d timeouts %0d dead_after_fault %0d drained_after_fault %0d bound %0d unknown_answers %0d counted_expiries %0d status %h",
             test_name, WINDOW, record.outstanding_before, frames_at_fault, timeouts, since(record.dead_cycle, record.fault_cycle),
             since(record.drained_cycle, record.fault_cycle), frames_to_cycles(limit_frames),
             u_scoreboard.answered_unknown - unknown_before, expiries_at_dead, record.last_status);
    check(record.dead_cycle >= 0, $sformatf("link not declared dead within %0d frames of the fault (STATUS %h)",
                                            limit_frames, record.last_status));
    check(expiries_at_dead == 4, $sformatf("link_dead rose with %0d expiries counted in a row, the rule needs 4", expiries_at_dead));
    if (!lanes_garbled)
      check(record.unlocked_cycle < 0, $sformatf("lanes lost lock %0d cycles after the device fell silent",
                                                 since(record.unlocked_cycle, record.fault_cycle)));
    check(record.drained_cycle >= 0, $sformatf("still draining %0d frames after the fault (STATUS %h)", limit_frames, record.last_status));
    check(u_scoreboard.answered_unknown - unknown_before >= frames_at_fault &&
          u_scoreboard.answered_unknown - unknown_before <= 2 * frames_at_fault,
          $sformatf("%0d UNKNOWN answers for %0d outstanding frames", u_scoreboard.answered_unknown - unknown_before, frames_at_fault));

    // Commands still queued go out after a restart and must complete as usual.
    cycles(100);
    u_scoreboard.unknown_allowed = 1'b0;
    garbled = 4'b0000;
    smr_tb.u_device.silent = 1'b0;
    resume_link();
    reg_read(REG_STATUS, status);
    check(status[4] == 1'b0, $sformatf("link_dead still set after the restart (STATUS %h)", status));
  endtask

  // One lane held in reset while the link drains and the device is silent. The 16th marker
  // since the loss of lock leaves 15 to 16 intervals later and the expiries count from then
  // on, so the link dies between 15 intervals and three timeouts and 16 intervals and four
  // timeouts after the reset. The upper limit adds 64 frames for the timer's restarts after
  // each expiry, the lag of the lock loss behind the reset pin and the STATUS polling. When
  // the clock stops it stays stopped through that limit.
  task automatic drain_with_lane_held(input bit clock_stops);
    localparam int INTERVAL = 128;
    localparam int TIMEOUT_FRAMES = 64 + 48;
    localparam int EARLIEST_FRAMES = 15 * INTERVAL + 3 * TIMEOUT_FRAMES;
    localparam int LIMIT_FRAMES = 16 * INTERVAL + 4 * TIMEOUT_FRAMES + 64;
    drain_record_t record;
    logic [31:0]   status;
    int            queued;
    int            sent;
    int            answered_before;
    int            unknown_before;
    int            timeouts;
    start_link(INTERVAL);
    reg_write(REG_RESP_TIMEOUTS, 32'd0);
    load_and_disable(record);
    u_scoreboard.unknown_allowed = 1'b1;
    smr_tb.u_device.silent = 1'b1;
    start_count_watch();
    set_lane_reset(1, 1'b0);
    record.fault_cycle = core_cycle;

    cycles(100);
    if (clock_stops) u_clocks.lane_skipped_edges[1] = 4 * LIMIT_FRAMES;

    // Commands that have left the request queue are the ones in outstanding frames. No
    // response is accepted once the lanes have lost lock.
    cycles(300);
    queued = int'(dut.u_reqq.fifo_count) + $countones(dut.u_reqq.window_valid);
    sent = u_scoreboard.pending - queued;
    answered_before = u_scoreboard.answered;
    unknown_before = u_scoreboard.answered_unknown;

    watch_drain(record, record.fault_cycle + frames_to_cycles(LIMIT_FRAMES));
    count_watch = 1'b0;
    if (clock_stops) check(u_clocks.lane_skipped_edges[1] > 0, "lane 1 clock running again before the end of the drain");
    read_counter(REG_RESP_TIMEOUTS, timeouts);
    $display("FIGURE %s WINDOW %0d marker_interval %0d clock_stopped %0d outstanding_at_disable %0d commands_outstanding %0d timeouts %0d lock_lost_after_fault %0d marker_16_after_fault %0d dead_after_fault %0d first_unknown_after_fault %0d earliest %0d bound %0d counted_expiries %0d drained_after_fault %0d unknown_answers %0d status %h",
             test_name, WINDOW, INTERVAL, clock_stops, record.outstanding_before, sent, timeouts,
             since(lock_lost_cycle, record.fault_cycle), since(sixteenth_marker_cycle, record.fault_cycle),
             since(record.dead_cycle, record.fault_cycle),
             since(first_unknown_cycle, record.fault_cycle), frames_to_cycles(EARLIEST_FRAMES), frames_to_cycles(LIMIT_FRAMES),
             expiries_at_dead, since(record.drained_cycle, record.fault_cycle), u_scoreboard.answered_unknown - unknown_before,
             record.last_status);
    check(sent > 0, "no command outstanding when the lane went into reset");
    check(record.dead_cycle >= 0, $sformatf("link not declared dead within %0d frames of the lane reset (STATUS %h)",
                                            LIMIT_FRAMES, record.last_status));
    check(first_unknown_cycle >= 0, "no UNKNOWN answer after the lane reset");
    check(first_unknown_cycle < 0 || first_unknown_cycle - record.fault_cycle >= frames_to_cycles(EARLIEST_FRAMES),
          $sformatf("first UNKNOWN answer %0d cycles after the lane reset, the rule allows none before %0d",
                    first_unknown_cycle - record.fault_cycle, frames_to_cycles(EARLIEST_FRAMES)));
    check(expiries_at_dead == 4, $sformatf("link_dead rose with %0d expiries counted in a row, the rule needs 4", expiries_at_dead));
    check(record.drained_cycle >= 0, $sformatf("still draining %0d frames after the lane reset (STATUS %h)", LIMIT_FRAMES, record.last_status));
    check(record.last_status[9] == 1'b1 && record.last_status[1] == 1'b0,
          $sformatf("lane 1 not in reset or lanes locked at the end of the drain (STATUS %h)", record.last_status));
    check(u_scoreboard.answered_unknown - unknown_before == sent && u_scoreboard.answered - answered_before == sent,
          $sformatf("%0d answers, %0d of them UNKNOWN, for %0d outstanding commands",
                    u_scoreboard.answered - answered_before, u_scoreboard.answered_unknown - unknown_before, sent));

    // The stopped lane's words restart where its clock stopped, so the device moves it
    // ahead by the frames it missed to keep the skew.
    cycles(100);
    if (clock_stops) begin
      wait (u_clocks.lane_skipped_edges[1] == 0);
      smr_tb.u_device.lane_delay[1] -= LIMIT_FRAMES;
    end
    u_scoreboard.unknown_allowed = 1'b0;
    smr_tb.u_device.silent = 1'b0;
    set_lane_reset(1, 1'b1);
    resume_link();
    reg_read(REG_STATUS, status);
    check(status[4] == 1'b0, $sformatf("link_dead still set after the restart (STATUS %h)", status));
  endtask

  // response port

  task automatic offer(input logic [1:0] op, input logic [15:0] tag, input logic [21:0] address, input logic [63:0] data);
    @(negedge core_clk);
    own_valid = 1'b1;
    own_op = op;
    own_tag = tag;
    own_addr = address;
    own_data = data;
    @(posedge core_clk);
    while (req_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    own_valid = 1'b0;
  endtask

  // Two commands for different banks wait while the link is disabled, so the first frame
  // after the restart carries both. Slot 0 reaches the port through the bypass while
  // resp_ready is 0 and slot 1 is written in that cycle (n). resp_ready is 1 from cycle n+1.
  task automatic response_pair_case();
    bit     seen [4];
    longint start;
    longint cycle_n;
    bit     second_written;
    disable_link();
    own_active = 1'b1;
    offer(2'd1, 16'hF000, 22'h000041, 64'h0123_4567_89AB_CDEF);
    offer(2'd0, 16'hF001, 22'h000052, 64'd0);
    own_active = 1'b0;
    u_monitor.ready_mode = 2;
    enable_link();

    start = core_cycle;
    while (resp_valid !== 1'b1 && core_cycle - start < 5000) @(negedge core_clk);
    cycle_n = core_cycle;
    second_written = dut.u_respq.resp_write_valid === 1'b1;
    check(resp_valid === 1'b1, "no response for the two-command frame");
    check(second_written, "slot 1 was not written in the cycle in which slot 0 reached the port");
    check(queued == 1, $sformatf("%0d responses queued in the cycle in which slot 0 reached the port, expected slot 0 alone", queued));
    @(posedge core_clk);
    u_monitor.ready_mode = 0;
    for (int i = 0; i < 4; i++) begin
      @(negedge core_clk);
      seen[i] = resp_valid === 1'b1;
    end
    $display("FIGURE resp_port_gap case slot1_written_in_n %0d resp_valid_n+1 %0d n+2 %0d n+3 %0d n+4 %0d",
             second_written, seen[0], seen[1], seen[2], seen[3]);
    check(seen[1], "resp_valid 0 in cycle n+2 with resp_ready 1 and slot 1 queued");
    cycles(20);
    check(u_scoreboard.pending == 0, "the two-command frame was not answered");
  endtask

  // resp_ready for the next cycle, set after a rising edge so that the monitor drives it at
  // the falling edge that follows
  task automatic ready_next(input bit ready);
    @(posedge core_clk);
    u_monitor.ready_mode = ready ? 0 : 2;
  endtask

  // Random traffic against random resp_ready patterns. Spells of heavy and light traffic take
  // turns, and in each resp_ready either toggles in short random runs, which keep the queue
  // shallow, or is held low long enough to fill the queue and then high until it drains. A
  // due response then follows a take from every depth of the queue.
  task automatic random_response_traffic(input int total_cycles);
    longint start;
    longint spell_end;
    int     turn;
    start = core_cycle;
    turn = 0;
    u_driver.enable = 1'b1;
    while (core_cycle - start < total_cycles) begin
      u_driver.valid_percent = turn % 2 == 0 ? $urandom_range(100, 70) : $urandom_range(40, 5);
      spell_end = core_cycle + $urandom_range(600, 300);
      if (turn % 3 == 2) begin
        repeat ($urandom_range(250, 60)) ready_next(1'b0);
        while (core_cycle < spell_end) ready_next(1'b1);
      end else begin
        while (core_cycle < spell_end) begin
          repeat ($urandom_range(4)) ready_next(1'b0);
          repeat ($urandom_range(5, 1)) ready_next(1'b1);
        end
      end
      turn++;
    end
    ready_next(1'b1);
    wait_drained(30000);
  endtask

  task automatic run_resp_port_gap();
    int covered;
    start_up();
    response_pair_case();
    random_response_traffic(20000);
    covered = 0;
    foreach (follow_count[age, prior]) if (follow_count[age][prior] >= 5) covered++;
    $display("FIGURE resp_port_gap checked_cycles %0d rule_errors %0d first_error_cycle %0d",
             rule_checked, rule_errors, first_rule_error);
    $display("FIGURE resp_port_gap follows age1 %0d/%0d age2 %0d/%0d age3 %0d/%0d age4plus %0d/%0d (ready low/high before the take)",
             follow_count[0][0], follow_count[0][1], follow_count[1][0], follow_count[1][1],
             follow_count[2][0], follow_count[2][1], follow_count[3][0], follow_count[3][1]);
    check(covered == 8, $sformatf("only %0d of the 8 kinds of take followed by a due response were met 5 times", covered));
  endtask

  // end of run

  task automatic finish_run();
    string reason;
    cycles(20);
    if (u_scoreboard.pending != 0) begin
      failures++;
      $error("%s: %0d commands never answered", test_name, u_scoreboard.pending);
    end
    u_scoreboard.report_pending();
    reason = "";
    if (failures > 0) reason = $sformatf("%0d failed checks", failures);
    else if (u_scoreboard.errors > 0) reason = $sformatf("%0d scoreboard errors", u_scoreboard.errors);
    else if (rule_errors > 0) reason = $sformatf("%0d response port rule errors", rule_errors);
    else if (u_monitor.port_errors > 0) reason = $sformatf("%0d port errors", u_monitor.port_errors);
    else if (u_ring.errors > 0) reason = $sformatf("%0d ring errors", u_ring.errors);
    else if (smr_tb.u_device.marker_errors > 0) reason = $sformatf("%0d marker spacing errors", smr_tb.u_device.marker_errors);
    else if (u_scoreboard.answered == 0) reason = "no command was answered";
    $display("%s: WINDOW %0d, %0d issued, %0d answered (%0d data checks, %0d UNKNOWN), %0d port rule cycles, %0d ring accesses, %0d cycles",
             test_name, WINDOW, u_scoreboard.issued, u_scoreboard.answered, u_scoreboard.data_checked,
             u_scoreboard.answered_unknown, rule_checked, u_ring.accesses, core_cycle);
    if (reason == "") $display("BENCH PASS");
    else $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s, WINDOW %0d", test_name, WINDOW);
    case (test_name)
      "nak_chain":              run_nak_chain();
      "nak_lost_request":       run_nak_lost_request();
      "nak_after_timeout":      run_nak_after_timeout();
      "nak_after_shadow":       run_nak_after_shadow();
      "drain_lane_reset":       drain_across_lane_reset(1024, 20);
      "drain_lane_reset_long":  drain_across_lane_reset(128, 2500);
      "drain_dead_link":        drain_until_dead(1'b0);
      "drain_lanes_never_lock": drain_until_dead(1'b1);
      "drain_lane_held_reset":  drain_with_lane_held(1'b0);
      "drain_lane_held_stopped": drain_with_lane_held(1'b1);
      "resp_port_gap":          run_resp_port_gap();
      default: begin
        failures++;
        $error("unknown test %s", test_name);
      end
    endcase
    finish_run();
  end

  // watchdogs
  initial begin
    int limit_us;
    limit_us = 150;
    if ($value$plusargs("limit_us=%d", limit_us)) ;
    #(limit_us * 1000.0);
    $error("%s: watchdog after %0d us", test_name, limit_us);
    $display("BENCH FAIL watchdog at %0d us", limit_us);
    $finish;
  end

  always @(posedge core_clk) begin
    if (u_scoreboard.pending > 0 && core_rst_n && !smr_tb.u_device.silent && garbled == 4'b0000 &&
        u_scoreboard.cycle - u_scoreboard.last_answer_cycle > 30000 && resp_ready) begin
      $error("%s: no response for 30000 cycles with %0d commands in flight", test_name, u_scoreboard.pending);
      $display("BENCH FAIL no progress");
      $finish;
    end
  end

endmodule
