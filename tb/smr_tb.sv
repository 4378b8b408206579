`timescale 1ns/1ps
// Top-level testbench of the serial memory requester
module smr_tb;
  import smr_link_pkg::*;
  import smr_ref::smr_ref_counter;
  import smr_ref::smr_ref_ctrl;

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

  logic [31:0]  rx_data0;
  logic [31:0]  rx_data1;
  logic [31:0]  rx_data2;
  logic [31:0]  rx_data3;
  logic [127:0] tx_data;
  logic         tx_valid;

  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_op;
  logic [15:0]  req_tag;
  logic [21:0]  req_addr;
  logic [63:0]  req_data;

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

  smr dut (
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
    .rx_data0       (rx_data0),
    .rx_data1       (rx_data1),
    .rx_data2       (rx_data2),
    .rx_data3       (rx_data3),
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
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_tag    (req_tag),
    .req_addr   (req_addr),
    .req_data   (req_data)
  );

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

  smr_tb_device u_device (
    .core_clk (core_clk),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .rx_clk   (rx_clk),
    .rx_data0 (rx_data0),
    .rx_data1 (rx_data1),
    .rx_data2 (rx_data2),
    .rx_data3 (rx_data3)
  );

  smr_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  string   test_name = "workload";
  int      failures = 0;
  longint  core_cycle = 0;
  int      scale_percent = 100;
  int      ring_gap_percent = -1;

  always @(posedge core_clk) core_cycle++;

  // reference CTRL and counters
  smr_ref_ctrl    expected_ctrl = new();
  smr_ref_counter expected_timeouts = new(expected_ctrl);
  smr_ref_counter expected_seq_errors = new(expected_ctrl);
  smr_ref_counter expected_naks = new(expected_ctrl);

  // transmit frames
  // Frames on tx since the core reset, with the cycle that shows each one's second beat,
  // and the NAK frames among them. A NAK counts as a response timeout while the test knows
  // that no received frame can ask for one.
  localparam int FRAME_HISTORY = 512;
  longint         tx_frames = 0;
  longint         tx_frame_end [FRAME_HISTORY];
  bit             tx_second_beat = 1'b0;
  logic [127:0]   tx_first_beat;
  longint         nak_frames [$];
  longint         nak_cycles [$];
  bit             naks_are_timeouts = 1'b0;

  always @(negedge core_clk) begin
    logic [255:0] frame;
    if (core_rst_n !== 1'b1) begin
      tx_frames = 0;
      tx_second_beat = 1'b0;
      nak_frames.delete();
      nak_cycles.delete();
    end else if (tx_valid === 1'b1) begin
      if (!tx_second_beat) begin
        tx_first_beat = tx_data;
      end else begin
        frame = {lanes_to_logical(tx_data, u_device.lane_order), lanes_to_logical(tx_first_beat, u_device.lane_order)};
        tx_frame_end[tx_frames % FRAME_HISTORY] = core_cycle;
        if (frame[239:236] == TYPE_CONTROL && frame[227:224] == CODE_NAK) begin
          nak_frames.push_back(tx_frames);
          nak_cycles.push_back(core_cycle);
          expected_naks.count();
          if (naks_are_timeouts) expected_timeouts.count();
        end
        tx_frames++;
      end
      tx_second_beat = !tx_second_beat;
    end
  end

  // core cycle in which the ring node sampled the last request byte
  longint ring_byte_cycle = -1;

  always @(posedge ring_clk) begin
    if (ring_in_valid === 1'b1) ring_byte_cycle = core_cycle;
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

  // Reset pins change a quarter period after a rising edge of their own clock, away from
  // every edge that samples them.
  task automatic set_core_reset(input bit level);
    @(posedge core_clk);
    #0.23;
    core_rst_n = level;
    if (!level) expected_ctrl.reset();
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

  function automatic int scaled(input int count);
    return count * scale_percent / 100;
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    u_ring.read(address, data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    u_ring.write(address, data);
    if (address == REG_CTRL) expected_ctrl.write(data);
  endtask

  task automatic expect_ctrl(input string when);
    expect_register(REG_CTRL, expected_ctrl.value(), {when, " CTRL"});
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check(data == value, $sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // Reads a counter, checks it against [low, high] and clears it.
  task automatic expect_counter(input logic [7:0] address, input int low, input int high, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check(int'(data) >= low && int'(data) <= high,
          $sformatf("%s is %0d, expected %0d to %0d", name, data, low, high));
    reg_write(address, 32'd0);
  endtask

  task automatic clear_counters();
    for (int address = 8'h10; address <= 8'h1B; address++) reg_write(8'(address), 32'd0);
    expect_register(REG_RESP_TIMEOUTS, 32'd0, "RESP_TIMEOUTS after a clear");
  endtask

  // Reads a counter and checks it against the reference model's count.
  task automatic expect_model_counter(input logic [7:0] address, input smr_ref_counter model, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check(data == 32'(model.value), $sformatf("%s is %0d, the model counts %0d", name, data, model.value));
  endtask

  task automatic expect_clean_link(input string when);
    expect_counter(REG_CRC_ERRORS, 0, 0, {when, " CRC_ERRORS"});
    expect_counter(REG_SEQ_ERRORS, 0, 0, {when, " SEQ_ERRORS"});
    expect_counter(REG_RESP_TIMEOUTS, 0, 0, {when, " RESP_TIMEOUTS"});
    expect_counter(REG_NAKS_SENT, 0, 0, {when, " NAKS_SENT"});
    expect_counter(REG_NAKS_RECEIVED, 0, 0, {when, " NAKS_RECEIVED"});
    expect_counter(REG_REPLAYS, 0, 0, {when, " REPLAYS"});
    expect_counter(REG_ALIGN_LOSSES, 0, 0, {when, " ALIGN_LOSSES"});
    for (int lane = 0; lane < 4; lane++)
      expect_counter(REG_LANE_OVERFLOWS + 8'(lane), 0, 0, $sformatf("%s LANE_OVERFLOWS_%0d", when, lane));
  endtask

  // Polls STATUS until the given bits are all set; returns the cycles it took.
  task automatic wait_status(input logic [31:0] mask, input int limit, input string what, output int waited);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    status = '0;
    while ((status & mask) != mask && core_cycle - start < limit) begin
      reg_read(REG_STATUS, status);
    end
    waited = int'(core_cycle - start);
    check((status & mask) == mask, $sformatf("%s not reached within %0d cycles (STATUS %h)", what, limit, status));
  endtask

  task automatic wait_link_up(input int limit);
    int waited;
    wait_status(32'h3, limit, "link up", waited);
  endtask

  // A core reset clears the dead-link and draining flags with the rest of the core, and
  // the restart exchange that follows must not set them. The answer that ends the exchange
  // can only be received once the lanes have locked, so the link is never up before that.
  task automatic wait_restart_after_reset(input int limit, input string what, output int waited);
    logic [31:0] status;
    longint start;
    bit     locked_seen;
    start = core_cycle;
    status = '0;
    locked_seen = 1'b0;
    while ((status & 32'h3) != 32'h3 && core_cycle - start < limit) begin
      reg_read(REG_STATUS, status);
      check(status[4:3] == 2'b00, $sformatf("%s: STATUS %h shows a dead or draining link", what, status));
      check(status[1] || locked_seen || !status[0], $sformatf("%s: STATUS %h shows the link up before the lanes locked", what, status));
      if (status[1]) locked_seen = 1'b1;
    end
    waited = int'(core_cycle - start);
    check((status & 32'h3) == 32'h3, $sformatf("%s not reached within %0d cycles (STATUS %h)", what, limit, status));
  endtask

  task automatic wait_drained(input int limit);
    longint start;
    start = core_cycle;
    u_driver.enable = 1'b0;
    while ((u_scoreboard.pending > 0 || req_valid) && core_cycle - start < limit) cycles(16);
    check(u_scoreboard.pending == 0,
          $sformatf("%0d commands still unanswered %0d cycles after the requests stopped", u_scoreboard.pending, limit));
  endtask

  // Stops traffic, lets the link settle with nothing outstanding, and disables it.
  task automatic disable_link();
    logic [31:0] status;
    int waited;
    wait_drained(20000);
    reg_write(REG_CTRL, 32'd0);
    reg_read(REG_STATUS, status);
    check(status[23:16] == 8'd0 && status[3] == 1'b0, $sformatf("link disabled and drained but STATUS is %h", status));
  endtask

  task automatic enable_link();
    reg_write(REG_CTRL, 32'd1);
    wait_link_up(20000);
  endtask

  task automatic set_latency(input int latency);
    disable_link();
    reg_write(REG_LATENCY, 32'(latency));
    u_device.latency = latency;
    expect_register(REG_LATENCY, 32'(latency), "LATENCY");
    enable_link();
  endtask

  // The device follows the new order once the register has it. Frames in between are
  // mapped differently at the two ends, so the counters are cleared after the restart.
  task automatic set_latency_and_order(input int latency, input logic [7:0] order);
    disable_link();
    reg_write(REG_LATENCY, 32'(latency));
    u_device.latency = latency;
    reg_write(REG_LANE_ORDER, 32'(order));
    u_device.lane_order = order;
    expect_register(REG_LATENCY, 32'(latency), "LATENCY");
    expect_register(REG_LANE_ORDER, 32'(order), "LANE_ORDER");
    enable_link();
  endtask

  // Commands completed per 1000 core cycles at full load.
  task automatic measure(input int warm_up, input int window, output real per_kcycle);
    int first;
    u_monitor.ready_mode = 0;
    u_driver.valid_percent = 100;
    u_driver.enable = 1'b1;
    cycles(warm_up);
    first = u_scoreboard.answered;
    cycles(window);
    per_kcycle = real'(u_scoreboard.answered - first) * 1000.0 / real'(window);
  endtask

  task automatic start_up();
    int waited;
    u_device.burst_left = 0;
    cycles(20);
    for (int lane = 0; lane < 4; lane++) set_lane_reset(lane, 1'b1);
    set_ring_reset(1'b1);
    cycles(5);
    set_core_reset(1'b1);

    // the device comes out of its own reset once the lanes listen
    cycles(40);
    u_device.burst_left = 4;
    u_device.marker_count = u_device.marker_interval;
    wait_restart_after_reset(scaled(8000) + 8000, "link up after the first core reset", waited);
  endtask

  // idle ring cycles between packet bytes, unless given on the command line
  function automatic void ring_gaps(input int percent);
    u_ring.gap_percent = ring_gap_percent >= 0 ? ring_gap_percent : percent;
  endfunction

  // runs

  task automatic run_workload();
    real figure;
    int  answered_before;
    u_device.lane_order = 8'hE4;
    start_up();
    clear_counters();
    measure(3000, scaled(20000), figure);
    $display("FIGURE cmds_per_kcycle %0d", int'(figure));
    check(figure >= 740.0, $sformatf("throughput %.1f commands per 1000 cycles, goal 740", figure));
    expect_clean_link("line rate");

    // response port held off in mid-traffic
    u_monitor.ready_mode = 2;
    cycles(2);
    answered_before = u_scoreboard.answered;
    cycles(1000);
    check(u_scoreboard.answered == answered_before, "responses taken while resp_ready was low");

    // line rate again once the full response queue has drained
    measure(3000, scaled(4000), figure);
    $display("throughput after 1000 cycles with resp_ready low: %.1f commands per 1000 cycles", figure);
    check(figure >= 740.0, $sformatf("throughput %.1f after back-pressure, goal 740", figure));
    wait_drained(20000);
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after back-pressure");
    expect_counter(REG_ALIGN_LOSSES, 0, 0, "ALIGN_LOSSES after back-pressure");
  endtask

  // The lane orders rotate the logical lanes, so every logical lane meets every physical one.
  task automatic run_latency();
    int         latencies [4] = '{16, 192, 56, 128};
    logic [7:0] orders [4] = '{8'h39, 8'h4E, 8'h93, 8'hE4};
    real        figure;
    start_up();
    foreach (latencies[i]) begin
      set_latency_and_order(latencies[i], orders[i]);
      clear_counters();
      measure(1500 + 3 * latencies[i], scaled(6000), figure);
      $display("throughput at LATENCY %0d, LANE_ORDER %h: %.1f commands per 1000 cycles", latencies[i], orders[i], figure);
      check(figure >= 740.0, $sformatf("throughput %.1f at LATENCY %0d, goal 740", figure, latencies[i]));
      expect_clean_link($sformatf("LATENCY %0d", latencies[i]));
    end
    wait_drained(20000);
  endtask

  task automatic run_slow();
    real figure;
    foreach (u_clocks.lane_ppm[lane]) u_clocks.lane_ppm[lane] = -200.0;
    start_up();
    set_latency(192);
    clear_counters();
    measure(2000, scaled(300000), figure);
    $display("throughput with the device 200 ppm slow over %0d cycles: %.1f commands per 1000 cycles", scaled(300000), figure);
    check(figure >= 740.0, $sformatf("throughput %.1f with the device slow, goal 740", figure));
    expect_clean_link("device slow");
    wait_drained(20000);
  endtask

  // Lane 1 is a word behind lanes 0 and 2, so the lane buffers settle at odd and even fill
  // levels alike.
  task automatic run_skew();
    real figure;
    u_device.lane_delay[1] = 1;
    u_device.lane_delay[3] = 32;
    start_up();
    clear_counters();
    measure(2000, scaled(26600), figure);
    $display("throughput with lane 3 32 words late: %.1f commands per 1000 cycles", figure);
    check(figure >= 740.0, $sformatf("throughput %.1f with lane 3 late, goal 740", figure));
    expect_clean_link("lane 3 skew");
    wait_drained(20000);
  endtask

  // Arms nothing itself; waits for the armed fault and then for the link to recover.
  task automatic after_fault(input int fired_before, input string what);
    longint start;
    start = core_cycle;
    while (u_device.faults_fired <= fired_before && core_cycle - start < 20000) cycles(8);
    check(u_device.faults_fired > fired_before, $sformatf("%s was never injected", what));
    cycles(2500);
    $display("%s: device sent %0d NAKs, received %0d, started %0d replays, %0d bad frames", what,
             u_device.naks_sent, u_device.link_naks_received, u_device.replays_started, u_device.bad_frames);
  endtask

  // Longest wait for a response after one fault. Every accepted response restarts the
  // response timer, which expires LATENCY + 48 frame slots later and replays from the expected
  // echo. A NAK slot and the replayed slot go out first, the response to the replayed frame
  // takes at most LATENCY + 42 frame times (the timeout margin), and the response port adds
  // up to 7 cycles.
  function automatic int recovery_cycles(input int latency);
    return int'((2 * latency + 48 + 42 + 2) * FRAME_CYCLES) + 7;
  endfunction

  task automatic expect_recovery(input string what);
    longint gap;
    int     limit;
    gap = u_scoreboard.gap_now();
    limit = recovery_cycles(u_device.latency);
    $display("%s: longest wait for a response %0d cycles, bound %0d", what, gap, limit);
    check(gap <= limit, $sformatf("%s: no response for %0d cycles, bound %0d", what, gap, limit));
    u_scoreboard.longest_gap = 0;
  endtask

  task automatic run_faults();
    int fired;
    start_up();
    clear_counters();
    u_driver.valid_percent = 100;
    u_driver.enable = 1'b1;
    cycles(2000);
    u_scoreboard.longest_gap = 0;

    // one response CRC error
    fired = u_device.faults_fired;
    u_device.corrupt_response_number = u_device.sent_total + 40;
    after_fault(fired, "response CRC error");
    expect_recovery("response CRC error");
    expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after one bad response");
    expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after one bad response");
    expect_counter(REG_RESP_TIMEOUTS, 0, 0, "RESP_TIMEOUTS after one bad response");
    expect_counter(REG_NAKS_SENT, 1, 1, "NAKS_SENT after one bad response");
    expect_counter(REG_NAKS_RECEIVED, 0, 0, "NAKS_RECEIVED after one bad response");
    expect_counter(REG_REPLAYS, 0, 0, "REPLAYS after one bad response");

    // a lost request frame, answered by a device NAK and our replay
    fired = u_device.faults_fired;
    u_device.lose_next_request = 1'b1;
    after_fault(fired, "lost request frame");
    expect_recovery("lost request frame");
    expect_counter(REG_NAKS_RECEIVED, 1, 1, "NAKS_RECEIVED after a lost request");
    expect_counter(REG_REPLAYS, 1, 1, "REPLAYS after a lost request");
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after a lost request");
    expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after a lost request");
    expect_counter(REG_RESP_TIMEOUTS, 0, 0, "RESP_TIMEOUTS after a lost request");
    expect_counter(REG_NAKS_SENT, 0, 0, "NAKS_SENT after a lost request");

    // A bad request whose device NAK is corrupted, recovered by our time-out. Our NAK for the
    // CRC error puts us in the drop state, so no later echo counts. The device waits for the
    // bad request, which our replay after one timeout brings, and answers it within the margin.
    fired = u_device.faults_fired;
    u_device.corrupt_next_request = 1'b1;
    u_device.corrupt_next_nak = 1'b1;
    after_fault(fired + 1, "corrupted device NAK");
    expect_recovery("corrupted device NAK");
    expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after a corrupted device NAK");
    expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after a corrupted device NAK");
    expect_counter(REG_RESP_TIMEOUTS, 1, 1, "RESP_TIMEOUTS after a corrupted device NAK");
    expect_counter(REG_REPLAYS, 1, 3, "REPLAYS after a corrupted device NAK");
    expect_counter(REG_NAKS_RECEIVED, 0, 0, "NAKS_RECEIVED after a corrupted device NAK");
    expect_counter(REG_NAKS_SENT, 1, 4, "NAKS_SENT after a corrupted device NAK");

    // A bad response whose NAK is lost on the way to the device. The later echoes that follow
    // meet our drop state and are not counted, and the timeout's NAK gets the device's replay.
    fired = u_device.faults_fired;
    u_device.corrupt_response_number = u_device.sent_total + 40;
    u_device.lose_next_link_nak = 1'b1;
    after_fault(fired + 1, "lost NAK");
    expect_recovery("lost NAK");
    expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after a lost NAK");
    expect_counter(REG_SEQ_ERRORS, 0, 0, "SEQ_ERRORS after a lost NAK");
    expect_counter(REG_RESP_TIMEOUTS, 1, 1, "RESP_TIMEOUTS after a lost NAK");
    expect_counter(REG_NAKS_SENT, 2, 5, "NAKS_SENT after a lost NAK");
    clear_counters();

    // A lost response frame. Traffic runs on, so the next response shows the gap as a later
    // echo long before the timer could.
    fired = u_device.faults_fired;
    u_device.lose_response_number = u_device.sent_total + 40;
    after_fault(fired, "lost response");
    expect_recovery("lost response");
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after a lost response");
    expect_counter(REG_SEQ_ERRORS, 1, 1, "SEQ_ERRORS after a lost response");
    expect_counter(REG_RESP_TIMEOUTS, 0, 0, "RESP_TIMEOUTS after a lost response");
    expect_counter(REG_NAKS_SENT, 1, 2, "NAKS_SENT after a lost response");
    clear_counters();

    // marker values inside responses
    u_driver.marker_percent = 30;
    fired = u_device.faults_fired;
    u_device.marker_response_number = u_device.sent_total + 40;
    after_fault(fired, "marker-valued response");
    cycles(3000);
    u_driver.marker_percent = 0;
    expect_clean_link("marker-valued responses");
    wait_drained(20000);

    // An unknown type and an unknown link-control code, each with a good CRC and sent in an
    // idle slot, so the frame itself is the only error. Traffic in between ends the drop state.
    for (int i = 0; i < 2; i++) begin
      logic [7:0] odd;
      odd = i == 0 ? 8'h50 : 8'h37;
      fired = u_device.faults_fired;
      u_device.odd_frame = odd;
      after_fault(fired, $sformatf("frame of type %0d code %0d", odd[7:4], odd[3:0]));
      expect_counter(REG_SEQ_ERRORS, 1, 1, $sformatf("SEQ_ERRORS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
      expect_counter(REG_NAKS_SENT, 1, 1, $sformatf("NAKS_SENT after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
      expect_counter(REG_CRC_ERRORS, 0, 0, $sformatf("CRC_ERRORS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
      expect_counter(REG_RESP_TIMEOUTS, 0, 0, $sformatf("RESP_TIMEOUTS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
      expect_counter(REG_REPLAYS, 0, 0, $sformatf("REPLAYS after a frame of type %0d code %0d", odd[7:4], odd[3:0]));
      u_driver.enable = 1'b1;
      cycles(1000);
      wait_drained(20000);
      expect_counter(REG_SEQ_ERRORS, 0, 0, $sformatf("SEQ_ERRORS in the traffic after a frame of type %0d", odd[7:4]));
    end
    held_faults();
  endtask

  // one response CRC error, one lost request frame, one unknown frame type and one refused write
  task automatic fault_round(input string when);
    int          fired;
    int          status;
    logic [31:0] data;
    u_driver.enable = 1'b1;
    cycles(1000);
    fired = u_device.faults_fired;
    u_device.corrupt_response_number = u_device.sent_total + 40;
    after_fault(fired, {"response CRC error ", when});
    fired = u_device.faults_fired;
    u_device.lose_next_request = 1'b1;
    after_fault(fired, {"lost request frame ", when});
    wait_drained(20000);
    fired = u_device.faults_fired;
    u_device.odd_frame = 8'h50;
    after_fault(fired, {"frame of type 5 ", when});
    u_driver.enable = 1'b1;
    cycles(1000);
    wait_drained(20000);
    u_ring.access(8'h02, REG_LATENCY, 32'd100, RING_REFUSED, RING_REFUSED, data, status);
  endtask

  task automatic expect_fault_counts(input int crc, input int seq, input int naks, input int device_naks, input int replays,
                                     input int locked, input string when);
    expect_register(REG_CRC_ERRORS, 32'(crc), {"CRC_ERRORS ", when});
    expect_register(REG_SEQ_ERRORS, 32'(seq), {"SEQ_ERRORS ", when});
    expect_register(REG_NAKS_SENT, 32'(naks), {"NAKS_SENT ", when});
    expect_register(REG_NAKS_RECEIVED, 32'(device_naks), {"NAKS_RECEIVED ", when});
    expect_register(REG_REPLAYS, 32'(replays), {"REPLAYS ", when});
    expect_register(REG_LOCKED_WRITES, 32'(locked), {"LOCKED_WRITES ", when});
    expect_register(REG_RESP_TIMEOUTS, 32'd0, {"RESP_TIMEOUTS ", when});
    expect_register(REG_ALIGN_LOSSES, 32'd0, {"ALIGN_LOSSES ", when});
  endtask

  // The faults again with CTRL.counters_hold set. Each counter keeps the count of the round
  // before, while the device shows that our NAKs and its own went out.
  task automatic held_faults();
    int link_naks;
    int device_naks;
    clear_counters();
    fault_round("before the hold");
    expect_fault_counts(1, 1, 2, 1, 1, 1, "after one round of faults");

    reg_write(REG_CTRL, 32'h3);
    expect_ctrl("with the counters held");
    link_naks = u_device.link_naks_received;
    device_naks = u_device.naks_sent;
    fault_round("during the hold");
    check(u_device.link_naks_received >= link_naks + 2,
          $sformatf("the device received %0d NAKs in the held round, at least 2", u_device.link_naks_received - link_naks));
    check(u_device.naks_sent >= device_naks + 1,
          $sformatf("the device sent %0d NAKs in the held round, at least 1", u_device.naks_sent - device_naks));
    expect_fault_counts(1, 1, 2, 1, 1, 1, "after a round of faults during the hold");

    // a clear during the hold, then the counts after the release
    reg_write(REG_NAKS_SENT, 32'd0);
    expect_register(REG_NAKS_SENT, 32'd0, "NAKS_SENT after a clear during the hold");
    reg_write(REG_CTRL, 32'h1);
    expect_ctrl("after the release");
    fault_round("after the release");
    expect_fault_counts(2, 2, 2, 2, 2, 2, "after a round of faults after the release");
  endtask

  // Three ring accesses, the last a refused write. A false access after a reset
  // would repeat it and count LOCKED_WRITES twice.
  task automatic odd_accesses();
    logic [31:0] data;
    int          status;
    reg_read(REG_LATENCY, data);
    reg_write(REG_LOCKED_WRITES, 32'd0);
    u_ring.access(8'h02, REG_LATENCY, 32'd100, RING_REFUSED, RING_REFUSED, data, status);
  endtask

  task automatic expect_configuration(input logic [31:0] ctrl, input logic [31:0] latency, input logic [31:0] marker_interval,
                                      input string when);
    expect_register(REG_CTRL, ctrl, {when, " CTRL"});
    expect_register(REG_LATENCY, latency, {when, " LATENCY"});
    expect_register(REG_LANE_ORDER, 32'hE4, {when, " LANE_ORDER"});
    expect_register(REG_PACE, 32'h5540, {when, " PACE"});
    expect_register(REG_MARKER_INTERVAL, marker_interval, {when, " MARKER_INTERVAL"});
  endtask

  // Partial ring packets. A node drops a partial packet after 16 invalid cycles in a row,
  // so the access that follows them must be answered. LATENCY holds 80 here.
  task automatic ring_framing();
    logic [7:0] packet [7];
    logic [7:0] part [$];
    logic [31:0] data;
    int         status;
    int         waited;
    int         cut;
    packet = '{8'd1, 8'h01, REG_STATUS, 8'h12, 8'h34, 8'h56, 8'h78};

    // heads, as a reset upstream in mid-forward leaves them, and tails
    for (int tail = 0; tail < 2; tail++) begin
      for (int length = 1; length < 7; length++) begin
        part.delete();
        for (int i = 0; i < length; i++) part.push_back(packet[tail ? 7 - length + i : i]);
        u_ring.received.delete();
        u_ring.send_bytes(part);
        u_ring.idle(16);
        check(u_ring.received.size() == 0,
              $sformatf("%0d bytes came out after a packet %s of %0d bytes", u_ring.received.size(), tail ? "tail" : "head", length));
        expect_register(REG_LATENCY, 32'd80,
                        $sformatf("LATENCY read after a packet %s of %0d bytes and 16 idle cycles", tail ? "tail" : "head", length));
      end
    end

    // our own ring reset ends while a packet arrives
    for (int first_kept = 1; first_kept <= 4; first_kept++) begin
      set_ring_reset(1'b0);
      repeat (6) @(posedge ring_clk);
      u_ring.received.delete();
      fork
        set_ring_reset(1'b1);
        u_ring.send_across_release(packet, first_kept);
      join
      u_ring.idle(16);
      check(u_ring.received.size() == 0,
            $sformatf("%0d bytes came out after the ring reset ended at byte %0d of a packet", u_ring.received.size(), first_kept));
      expect_register(REG_LATENCY, 32'd80, $sformatf("LATENCY read after the ring reset ended at byte %0d of a packet", first_kept));
    end

    // our own ring reset while a forwarded packet leaves the node
    packet[0] = 8'd2;
    u_ring.received.delete();
    u_ring.send_packet(packet);
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    check(ring_out_valid === 1'b1, "no forwarded packet to cut with a ring reset");
    repeat (2) @(posedge ring_clk);
    set_ring_reset(1'b0);
    repeat (8) @(posedge ring_clk);
    cut = u_ring.received.size();
    check(cut > 0 && cut < 7, $sformatf("%0d bytes of the forwarded packet came out through a ring reset", cut));
    if (cut > 0) check(u_ring.received[0] == 8'd1, $sformatf("cut packet has hop count %0d, expected 1", u_ring.received[0]));
    $display("ring reset while forwarding: %0d of 7 bytes came out", cut);
    set_ring_reset(1'b1);

    // the master keeps the lost access outstanding until its timeout
    repeat (40) @(posedge ring_clk);
    u_ring.forward(8'd1, REG_CTRL);
    expect_register(REG_LATENCY, 32'd80, "LATENCY read after a ring reset cut a forwarded packet");

    // seven invalid cycles between every two bytes
    u_ring.fixed_gap = 7;
    reg_write(REG_LOCKED_WRITES, 32'd0);
    expect_register(REG_LATENCY, 32'd80, "LATENCY read with 7 idle cycles between bytes");
    u_ring.access(8'h02, REG_LATENCY, 32'd100, RING_REFUSED, RING_REFUSED, data, status);
    u_ring.forward(8'd2, REG_STATUS);
    u_ring.fixed_gap = -1;
    expect_counter(REG_LOCKED_WRITES, 1, 1, "LOCKED_WRITES after a write with 7 idle cycles between bytes");
    check(u_ring.cut_packets > 0, "no cut packet was seen at ring_out");
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [15:0] first_tag;
    int          status;
    int          waited;
    u_device.marker_interval = 256;
    ring_gaps(20);
    start_up();

    // register checks with the link enabled and disabled
    expect_configuration(32'h1, 32'd64, 32'd1024, "after reset");
    u_ring.access(8'h01, 8'h07, 32'd0, RING_BAD_ADDRESS, RING_BAD_ADDRESS, data, status);
    u_ring.access(8'h02, 8'h30, 32'd5, RING_BAD_ADDRESS, RING_BAD_ADDRESS, data, status);
    u_ring.access(8'h05, REG_CTRL, 32'd0, RING_BAD_COMMAND, RING_BAD_COMMAND, data, status);
    u_ring.access(8'h02, REG_LATENCY, 32'd100, RING_REFUSED, RING_REFUSED, data, status);
    expect_counter(REG_LOCKED_WRITES, 1, 1, "LOCKED_WRITES after a write while enabled");
    u_ring.forward(8'd1, REG_STATUS);
    u_ring.forward(8'd3, REG_CTRL);
    disable_link();
    u_ring.access(8'h02, REG_LATENCY, 32'd8, RING_REFUSED, RING_REFUSED, data, status);
    u_ring.access(8'h02, REG_LANE_ORDER, 32'h00, RING_REFUSED, RING_REFUSED, data, status);
    reg_write(REG_LATENCY, 32'd80);
    u_device.latency = 80;
    enable_link();
    expect_configuration(32'h1, 32'd80, 32'd1024, "after configuration");
    clear_counters();

    // each lane reset alone in mid-traffic
    for (int lane = 0; lane < 4; lane++) begin
      u_driver.enable = 1'b1;
      cycles(1500);
      odd_accesses();
      set_lane_reset(lane, 1'b0);
      cycles(300);
      set_lane_reset(lane, 1'b1);
      wait_status(32'h3, 4000, $sformatf("relock after lane %0d reset", lane), waited);
      cycles(2000);
      expect_configuration(32'h1, 32'd80, 32'd1024, $sformatf("after lane %0d reset", lane));
      expect_counter(REG_LOCKED_WRITES, 1, 1, $sformatf("LOCKED_WRITES after lane %0d reset", lane));
      expect_counter(REG_ALIGN_LOSSES, 1, 1, $sformatf("ALIGN_LOSSES after lane %0d reset", lane));
      expect_counter(REG_LANE_OVERFLOWS + 8'(lane), 0, 0, $sformatf("LANE_OVERFLOWS_%0d after its reset", lane));
      expect_counter(REG_CRC_ERRORS, 0, 0, $sformatf("CRC_ERRORS after lane %0d reset", lane));
    end

    // ring reset in the middle of an access
    odd_accesses();
    fork
      begin
        logic [7:0] packet [7];
        packet = '{8'd0, 8'h01, REG_STATUS, 8'd0, 8'd0, 8'd0, 8'd0};
        u_ring.received.delete();
        u_ring.send_packet(packet);
      end
      begin
        repeat (3) @(posedge ring_clk);
        set_ring_reset(1'b0);
      end
    join
    repeat (40) @(posedge ring_clk);
    check(u_ring.received.size() == 0, "a response came back for an access cut by a ring reset");

    // The node is out of reset after the fourth edge that follows the rise of ring_rst_n and
    // takes bytes from the fifth, so the first byte goes out in the cycle after the fourth.
    set_ring_reset(1'b1);
    repeat (4) @(posedge ring_clk);
    expect_register(REG_LATENCY, 32'd80, "LATENCY in the first cycle after ring reset");
    check(u_ring.first_byte_edge == 5,
          $sformatf("first ring byte after the ring reset taken at edge %0d after release, expected 5", u_ring.first_byte_edge));

    // ring reset while a response leaves the node, which cuts it short
    begin
      logic [7:0] packet [7];
      int         waited_edges;
      packet = '{8'd0, 8'h01, REG_LATENCY, 8'd0, 8'd0, 8'd0, 8'd0};
      u_ring.received.delete();
      u_ring.send_packet(packet);
      waited_edges = 0;
      while (ring_out_valid !== 1'b1 && waited_edges < 200) begin
        @(posedge ring_clk);
        waited_edges++;
      end
      check(ring_out_valid === 1'b1, "no response to cut with a ring reset");
      set_ring_reset(1'b0);
      repeat (40) @(posedge ring_clk);
      check(u_ring.received.size() < 7, $sformatf("%0d response bytes went out through a ring reset", u_ring.received.size()));
    end
    set_ring_reset(1'b1);
    repeat (4) @(posedge ring_clk);
    expect_register(REG_LATENCY, 32'd80, "LATENCY in the first cycle after a ring reset that cut a response");
    check(u_ring.first_byte_edge == 5,
          $sformatf("first ring byte after the second ring reset taken at edge %0d after release, expected 5", u_ring.first_byte_edge));
    expect_configuration(32'h1, 32'd80, 32'd1024, "after ring reset");
    expect_counter(REG_LOCKED_WRITES, 1, 1, "LOCKED_WRITES after ring reset");

    // A byte offered in any cycle of a ring reset, the one before the fourth edge after the
    // release included, is not taken, so the next access is framed from its own first byte.
    set_ring_reset(1'b0);
    fork
      begin
        repeat (6) @(posedge ring_clk);
        set_ring_reset(1'b1);
      end
      u_ring.offer_through_reset(8'h00);
    join
    expect_register(REG_LATENCY, 32'd80, "LATENCY after bytes offered through a ring reset");
    expect_register(REG_CTRL, 32'h1, "CTRL after bytes offered through a ring reset");
    ring_framing();

    // Core reset in mid-traffic: accesses during it get CORE_IN_RESET, registers return to
    // their reset values, and the driver offers its first command after the release in the
    // cycle after the fourth edge, the first in which req_ready can be 1.
    odd_accesses();
    u_driver.enable = 1'b1;
    cycles(1500);
    set_core_reset(1'b0);
    cycles(20);
    u_ring.access(8'h02, REG_CTRL, 32'd0, RING_CORE_IN_RESET, RING_CORE_IN_RESET, data, status);
    u_ring.access(8'h01, REG_LATENCY, 32'd0, RING_CORE_IN_RESET, RING_CORE_IN_RESET, data, status);
    set_core_reset(1'b1);
    u_ring.access(8'h01, REG_CTRL, 32'd0, RING_OK, RING_CORE_IN_RESET, data, status);
    check(status != RING_OK || data == 32'h1, $sformatf("CTRL reads %h in the first ring access after core reset", data));
    check(u_driver.first_offer_edge == 4,
          $sformatf("first command after core reset offered after edge %0d of the release, expected 4", u_driver.first_offer_edge));
    check(u_driver.first_take_edge == 5 || u_driver.first_take_edge == 6,
          $sformatf("first command after core reset taken at edge %0d of the release, expected 5 or 6", u_driver.first_take_edge));
    first_tag = u_driver.first_tag;
    check(u_scoreboard.model.is_issued(first_tag),
          $sformatf("the first command after core reset (tag %h) is not in flight", first_tag));
    $display("core reset: first command (tag %h) offered after edge %0d, taken at edge %0d, first beat after edge %0d",
             first_tag, u_driver.first_offer_edge, u_driver.first_take_edge, u_monitor.first_beat_edge);
    u_device.latency = 64;
    wait_restart_after_reset(6000, "link up after core reset", waited);
    expect_configuration(32'h1, 32'd64, 32'd1024, "after core reset");
    expect_counter(REG_LOCKED_WRITES, 0, 0, "LOCKED_WRITES after core reset");
    cycles(3000);
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after core reset");
    expect_counter(REG_ALIGN_LOSSES, 0, 0, "ALIGN_LOSSES after core reset");
    wait_drained(20000);
    check(!u_scoreboard.model.is_issued(first_tag),
          $sformatf("the first command after core reset (tag %h) was not answered", first_tag));
  endtask

  // Core reset released at offsets across the 32-word skew window, a corrupted
  // restart frame, and lane 0 held in reset for 3,000 frames.
  task automatic run_offsets();
    int offsets [5] = '{-6, 4, 14, 26, 36};
    int waited;
    int interval;
    interval = 256;
    u_device.marker_interval = interval;
    u_device.lane_delay[3] = 32;
    start_up();

    foreach (offsets[i]) begin
      u_driver.enable = 1'b1;
      cycles(1200);
      if (i == 2) u_device.corrupt_next_restart = 1'b1;
      u_driver.enable = 1'b0;
      cycles(2);
      set_core_reset(1'b0);
      cycles(30);

      // lane 0 sends the marker at device slot k*interval, lane 3 32 slots later
      while (((u_device.generated + offsets[i]) % interval) != 0) @(posedge rx_clk[0]);
      set_core_reset(1'b1);
      u_driver.enable = 1'b1;
      u_device.latency = 64;
      wait_restart_after_reset(int'(2.0 * interval * FRAME_CYCLES) + 2000,
                               $sformatf("link up after core reset at offset %0d", offsets[i]), waited);
      $display("core reset at offset %0d: link up after %0d cycles", offsets[i], waited);
      cycles(1000);
      expect_counter(REG_CRC_ERRORS, 0, 0, $sformatf("CRC_ERRORS after reset at offset %0d", offsets[i]));
      expect_counter(REG_ALIGN_LOSSES, 0, 0, $sformatf("ALIGN_LOSSES after reset at offset %0d", offsets[i]));
      for (int lane = 0; lane < 4; lane++)
        expect_counter(REG_LANE_OVERFLOWS + 8'(lane), 0, 0, $sformatf("LANE_OVERFLOWS_%0d after reset at offset %0d", lane, offsets[i]));
    end
    check(u_device.corrupt_next_restart == 1'b0, "the corrupted restart frame was never sent");

    // Core reset a few cycles after a restart answer reached the pins, stepped across the
    // frame time in which that answer is the last frame received. The next exchange must
    // still wait for its own answer.
    for (int delay = 0; delay < 12; delay++) begin
      int acks_before;
      wait_drained(20000);
      reg_write(REG_CTRL, 32'd0);
      acks_before = u_device.acks_on_lanes;
      reg_write(REG_CTRL, 32'd1);
      waited = 0;
      while (u_device.acks_on_lanes == acks_before && waited < 5000) begin
        cycles(1);
        waited++;
      end
      check(u_device.acks_on_lanes > acks_before, "no restart answer after CTRL.link_enable rose");
      cycles(delay);
      set_core_reset(1'b0);
      cycles(10);
      set_core_reset(1'b1);
      u_driver.enable = 1'b1;
      wait_restart_after_reset(int'(2.0 * interval * FRAME_CYCLES) + 2000,
                               $sformatf("link up after core reset %0d cycles after a restart answer", delay), waited);
      cycles(200);
    end
    u_driver.enable = 1'b0;

    // lane 0 held in reset for 3,000 frames in mid-traffic
    u_driver.enable = 1'b1;
    cycles(1000);
    set_lane_reset(0, 1'b0);
    cycles(int'(3000 * FRAME_CYCLES));
    set_lane_reset(0, 1'b1);
    wait_status(32'h3, int'(2.0 * interval * FRAME_CYCLES) + 2000, "relock after the long lane 0 reset", waited);
    $display("lane 0 reset for 3000 frames: relocked after %0d cycles", waited);
    cycles(2000);
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after the long lane 0 reset");
    expect_counter(REG_ALIGN_LOSSES, 1, 1, "ALIGN_LOSSES after the long lane 0 reset");
    for (int lane = 0; lane < 4; lane++)
      expect_counter(REG_LANE_OVERFLOWS + 8'(lane), 0, 0, $sformatf("LANE_OVERFLOWS_%0d after the long lane 0 reset", lane));
    wait_drained(30000);
  endtask

  // CTRL.link_enable rises around the cycle in which a restart answer is taken. The link is
  // disabled during a restart exchange whose answer the device holds, and the hold ends a
  // set number of cycles after the ring write that enables the link again starts. When the
  // answer is taken first, it ends the exchange and the rise starts a new one, with a new
  // restart frame. When the rise comes first, the held answer ends the exchange and no new
  // restart frame is sent. Either way the link must come up and carry commands.
  localparam int ANSWER_FIRST = 0;
  localparam int RISE_FIRST = 1;
  localparam int STUCK = 2;

  task automatic restart_attempt(input int delay, output int outcome, output longint arrival);
    int     restarts_before;
    int     new_restarts;
    int     waited;
    longint write_start;
    logic [31:0] status;
    disable_link();
    u_device.hold_answer = 1'b1;
    restarts_before = u_device.restarts_received;
    reg_write(REG_CTRL, 32'd1);
    waited = 0;
    while (u_device.restarts_received == restarts_before && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(u_device.restarts_received > restarts_before, "no restart frame after CTRL.link_enable rose");
    reg_write(REG_CTRL, 32'd0);

    restarts_before = u_device.restarts_received;
    u_device.ack_cycles.delete();
    u_device.restart_cycles.delete();
    @(negedge ring_clk);
    write_start = core_cycle;
    fork
      reg_write(REG_CTRL, 32'd1);
      begin
        cycles(delay);
        u_device.hold_answer = 1'b0;
      end
    join
    status = '0;
    waited = 0;
    while ((status & 32'h3) != 32'h3 && waited < 3000) begin
      reg_read(REG_STATUS, status);
      waited = int'(core_cycle - write_start);
    end
    new_restarts = u_device.restarts_received - restarts_before;
    arrival = u_device.ack_cycles.size() > 0 ? u_device.ack_cycles[0] - write_start : -1;
    if ((status & 32'h3) != 32'h3) outcome = STUCK;
    else if (new_restarts > 0) outcome = ANSWER_FIRST;
    else outcome = RISE_FIRST;
    $display("restart answer released at cycle %0d of the CTRL write: on the lanes at %0d, our marker burst at %0d, next restart frame at %0d, %0d restart frames and %0d answers after it, %s",
             delay, arrival, u_device.burst_cycle - write_start,
             new_restarts > 0 ? u_device.restart_cycles[0] - write_start : -1, new_restarts, u_device.ack_cycles.size(),
             outcome == ANSWER_FIRST ? "answer taken first" : outcome == RISE_FIRST ? "rise first" :
             $sformatf("link still down at cycle %0d (STATUS %h)", waited, status));
    check(outcome != STUCK,
          $sformatf("link not up %0d cycles after the CTRL write began, answer on the lanes at cycle %0d of the write, %0d later restart frames answered (STATUS %h)",
                    waited, arrival, new_restarts, status));
    if (outcome != STUCK) begin
      u_driver.enable = 1'b1;
      cycles(200);
      wait_drained(5000);
    end
  endtask

  // The first pass steps the release by one cycle until the rise comes first four times in
  // a row. The answer's arrival moves in device frame slots, so the second pass repeats the
  // six steps around the change at other clock phases.
  task automatic run_restart();
    int     outcome;
    longint arrival;
    int     waited;
    int     change;
    int     in_row;
    int     delay;
    int     attempts;
    longint latest_answer_first;
    longint earliest_rise_first;
    int     count [3] = '{0, 0, 0};
    string  stuck_arrivals;
    change = -1;
    stuck_arrivals = "";
    in_row = 0;
    attempts = 0;
    latest_answer_first = -1;
    earliest_rise_first = 1000;
    u_device.marker_interval = 256;
    start_up();
    delay = 20;
    while (attempts < 70) begin
      restart_attempt(delay, outcome, arrival);
      attempts++;
      count[outcome]++;
      if (outcome == RISE_FIRST && arrival < earliest_rise_first) earliest_rise_first = arrival;
      if (outcome == ANSWER_FIRST && arrival > latest_answer_first) latest_answer_first = arrival;
      if (outcome == STUCK) begin
        stuck_arrivals = $sformatf("%s %0d", stuck_arrivals, arrival);
        set_core_reset(1'b0);
        cycles(10);
        set_core_reset(1'b1);
        u_device.hold_answer = 1'b0;
        wait_restart_after_reset(int'(2.0 * 256 * FRAME_CYCLES) + 2000, "link up after the core reset that ended a stuck restart", waited);
      end

      // next step
      if (change < 0) begin
        in_row = outcome == RISE_FIRST ? in_row + 1 : 0;
        if (in_row == 4) begin
          change = delay - 3;
          delay = change - 3;
        end else begin
          delay++;
        end
      end else if (delay < change + 2) begin
        delay++;
      end else begin
        break;
      end
    end
    $display("restart sweep: answer taken first %0d times (latest on the lanes at cycle %0d), rise first %0d times (earliest at cycle %0d), link stuck %0d times (answers at cycles%s)",
             count[ANSWER_FIRST], latest_answer_first, count[RISE_FIRST], earliest_rise_first, count[STUCK], stuck_arrivals);
    check(change >= 0, "the rise never came before the restart answer four times in a row");
    check(count[ANSWER_FIRST] > 0, "the restart answer was never taken before the rise");

    restart_with_hold();

    // long enough for one marker gap after the last restart burst
    u_driver.enable = 1'b1;
    cycles(3500);
    wait_drained(5000);
  endtask

  // A write of 0x3 to a disabled link starts the restart exchange and holds the counters at
  // once. Writes that leave link_enable at 1 start no exchange, whatever they do to the hold.
  task automatic restart_with_hold();
    int fired;
    int link_naks;
    int restarts_before;
    u_driver.enable = 1'b1;
    cycles(500);
    disable_link();
    clear_counters();
    restarts_before = u_device.restarts_received;
    reg_write(REG_CTRL, 32'h3);
    wait_link_up(20000);
    check(u_device.restarts_received > restarts_before, "no restart frame after a write of 0x3 to CTRL");
    expect_ctrl("after a restart started with the counters held");

    u_driver.enable = 1'b1;
    cycles(1000);
    fired = u_device.faults_fired;
    link_naks = u_device.link_naks_received;
    u_device.corrupt_response_number = u_device.sent_total + 40;
    after_fault(fired, "response CRC error after a restart with the counters held");
    check(u_device.link_naks_received > link_naks, "no NAK reached the device after a response CRC error during a hold");
    expect_register(REG_CRC_ERRORS, 32'd0, "CRC_ERRORS after a response CRC error during a hold");
    expect_register(REG_NAKS_SENT, 32'd0, "NAKS_SENT after a response CRC error during a hold");

    restarts_before = u_device.restarts_received;
    reg_write(REG_CTRL, 32'h1);
    expect_ctrl("after the release");
    cycles(500);
    reg_write(REG_CTRL, 32'h3);
    expect_ctrl("after a second hold");
    cycles(500);
    reg_write(REG_CTRL, 32'h1);
    cycles(1500);
    check(u_device.restarts_received == restarts_before,
          $sformatf("%0d restart frames after CTRL writes that left link_enable at 1", u_device.restarts_received - restarts_before));
    fired = u_device.faults_fired;
    u_device.corrupt_response_number = u_device.sent_total + 40;
    after_fault(fired, "response CRC error after the release");
    expect_counter(REG_CRC_ERRORS, 1, 1, "CRC_ERRORS after a response CRC error after the release");
    expect_counter(REG_NAKS_SENT, 1, 1, "NAKS_SENT after a response CRC error after the release");
    wait_drained(20000);
  endtask

  task automatic run_drain();
    logic [31:0] status;
    logic [31:0] data;
    int          ring_status;
    int          waited;
    int          outstanding;
    int          flush_cycles;
    longint      deadline;
    longint      read_start;
    start_up();

    // Disable with commands outstanding, which then complete normally. Responses are held
    // off around the disable, so frames are still outstanding when the LATENCY write is tried.
    u_driver.enable = 1'b1;
    cycles(2000);
    u_monitor.ready_mode = 2;
    reg_write(REG_CTRL, 32'd0);
    reg_read(REG_STATUS, status);
    check(status[23:16] != 8'd0 && status[3] == 1'b1, $sformatf("not draining when the link was disabled (STATUS %h)", status));
    u_ring.access(8'h02, REG_LATENCY, 32'd100, RING_REFUSED, RING_REFUSED, data, ring_status);
    expect_counter(REG_LOCKED_WRITES, 1, 1, "LOCKED_WRITES after a write while draining");
    u_monitor.ready_mode = 0;
    cycles(1500);
    reg_read(REG_STATUS, status);
    check(status[23:16] == 8'd0 && status[3] == 1'b0 && status[4] == 1'b0,
          $sformatf("link not drained 1500 cycles after disable (STATUS %h)", status));
    check(req_ready == 1'b1 || u_scoreboard.pending > 0, "request port closed while the link is disabled");
    u_driver.enable = 1'b0;
    cycles(200);
    check(u_scoreboard.pending > 0, "no commands waiting in the request queue while disabled");
    enable_link();
    wait_drained(20000);
    check(u_scoreboard.answered_unknown == 0, "UNKNOWN answers with a working device");

    // disable while the device is silent: outstanding commands end UNKNOWN
    u_driver.enable = 1'b1;
    cycles(1000);
    u_device.silent = 1'b1;
    cycles(100);
    u_driver.enable = 1'b0;
    u_scoreboard.unknown_allowed = 1'b1;
    reg_write(REG_CTRL, 32'd0);
    reg_read(REG_STATUS, status);
    outstanding = int'(status[23:16]);
    check(outstanding > 0, $sformatf("nothing outstanding when the link was disabled with the device silent (STATUS %h)", status));
    wait_status(32'h10, 20000, "link dead", waited);

    // No response is accepted after the disable, so the count read then is the count at the
    // dead declaration. The flush writes one response a cycle, two for each outstanding frame,
    // and the bound counts from the first UNKNOWN answer, which follows the declaration. The
    // 8 cycles let the outstanding count follow the last write.
    flush_cycles = 2 * outstanding + 8;
    waited = 0;
    while (u_scoreboard.first_unknown_cycle < 0 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    check(u_scoreboard.first_unknown_cycle >= 0, "no UNKNOWN answer after the link died");
    deadline = u_scoreboard.first_unknown_cycle + flush_cycles;
    do begin
      read_start = u_scoreboard.cycle;
      reg_read(REG_STATUS, status);
    end while (status[23:16] != 8'd0 && read_start <= deadline);
    check(status[23:16] == 8'd0,
          $sformatf("%0d frames still outstanding %0d cycles after the first UNKNOWN answer, %0d were outstanding at the dead declaration (bound %0d)",
                    status[23:16], read_start - u_scoreboard.first_unknown_cycle, outstanding, flush_cycles));
    check(u_scoreboard.answered_unknown >= outstanding && u_scoreboard.answered_unknown <= 2 * outstanding,
          $sformatf("%0d UNKNOWN answers for %0d outstanding frames", u_scoreboard.answered_unknown, outstanding));
    check(u_scoreboard.last_unknown_cycle - u_scoreboard.first_unknown_cycle + 1 <= flush_cycles,
          $sformatf("UNKNOWN answers spread over %0d cycles, bound %0d",
                    u_scoreboard.last_unknown_cycle - u_scoreboard.first_unknown_cycle + 1, flush_cycles));
    $display("dead link: %0d frames outstanding, %0d commands answered UNKNOWN over %0d cycles, STATUS idle by a read started %0d cycles after the first (bound %0d)",
             outstanding, u_scoreboard.answered_unknown, u_scoreboard.last_unknown_cycle - u_scoreboard.first_unknown_cycle + 1,
             read_start - u_scoreboard.first_unknown_cycle, flush_cycles);
    u_scoreboard.unknown_allowed = 1'b0;
    u_device.silent = 1'b0;
    enable_link();
    u_driver.enable = 1'b1;
    cycles(2000);
    wait_drained(20000);
    reg_read(REG_STATUS, status);
    check(status[4] == 1'b0, $sformatf("link_dead still set after the restart (STATUS %h)", status));
  endtask

  task automatic run_mixed();
    logic [31:0] data;
    int          status;
    ring_gaps(20);
    foreach (u_device.lane_delay[lane]) u_device.lane_delay[lane] = $urandom_range(20);
    foreach (u_clocks.lane_ppm[lane]) u_clocks.lane_ppm[lane] = real'($urandom_range(400)) - 200.0;
    start_up();
    disable_link();

    // a marker interval below 128 is refused for its value alone, so it is not counted
    reg_write(REG_LOCKED_WRITES, 32'd0);
    u_ring.access(8'h02, REG_MARKER_INTERVAL, 32'd64, RING_REFUSED, RING_REFUSED, data, status);
    expect_register(REG_MARKER_INTERVAL, 32'd1024, "MARKER_INTERVAL after a write of 64");
    expect_counter(REG_LOCKED_WRITES, 0, 0, "LOCKED_WRITES after a marker interval refused for its value");

    // slower pace and a shorter marker interval for the rest of the run
    u_monitor.pace_hold();
    reg_write(REG_PACE, 32'h5A40);
    u_monitor.pace_restart(64, 90);
    reg_write(REG_MARKER_INTERVAL, 32'd512);
    u_device.our_marker_interval = 512;
    u_device.marker_check_on = 1'b0;
    expect_register(REG_PACE, 32'h5A40, "PACE");
    expect_register(REG_MARKER_INTERVAL, 32'd512, "MARKER_INTERVAL");
    reg_write(REG_LANE_ORDER, 32'h1B);
    u_device.lane_order = 8'h1B;
    reg_write(REG_LATENCY, 32'd100);
    u_device.latency = 100;
    enable_link();
    clear_counters();
    u_driver.valid_percent = 80;
    u_driver.reserved_percent = 5;
    u_driver.out_of_range_percent = 5;
    u_driver.marker_percent = 5;
    u_driver.rows = 4;
    u_monitor.ready_mode = 1;
    u_monitor.ready_percent = 70;
    u_driver.enable = 1'b1;
    cycles(scaled(20000));
    wait_drained(30000);
    check(u_scoreboard.answered_reserved > 0, "no RESERVED_OP answer seen");
    check(u_scoreboard.answered_out_of_range > 0, "no out-of-range answer seen");
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS in the mixed run");
    expect_counter(REG_ALIGN_LOSSES, 0, 0, "ALIGN_LOSSES in the mixed run");
    check(u_device.marker_gap == 512, $sformatf("markers %0d frame slots apart with MARKER_INTERVAL 512", u_device.marker_gap));
  endtask

  // long enough for one marker gap after the restart burst
  task automatic run_xcheck();
    start_up();
    u_driver.enable = 1'b1;
    cycles(3500);
    wait_drained(10000);
  endtask

  // response timeouts

  task automatic wait_nak(input int number, input int limit);
    int waited;
    waited = 0;
    while (nak_frames.size() <= number && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (nak_frames.size() <= number) begin
      check(1'b0, $sformatf("NAK %0d since the core reset not sent within %0d cycles", number, limit));
      finish_run();
    end
  endtask

  // Cycle that shows the second beat of a frame, which may lie ahead. At the default PACE
  // every 32 frames take exactly 85 cycles.
  function automatic longint frame_end(input longint number);
    longint back;
    back = 0;
    while (number - 32 * back >= tx_frames) back++;
    return tx_frame_end[(number - 32 * back) % FRAME_HISTORY] + 85 * back;
  endfunction

  function automatic bit reachable(input int offset, input int first);
    return offset >= first && (offset - first) % 5 == 0;
  endfunction

  localparam int NO_ACCESS = 0;
  localparam int READ_ACCESS = 1;
  localparam int CLEAR_ACCESS = 2;

  // A read and a clear of RESP_TIMEOUTS land at a swept offset from an expiry, the read after
  // one expiry and the clear after another, and a read well before the next expiry shows what
  // each left. The timer restarts with the slot that decides our NAK, two frames ahead of the
  // NAK on tx, and expires LATENCY + 48 slots later, so the expiry is known to the cycle from
  // the frames on tx. The NAK itself is no reference, because it waits a varying number of
  // cycles for the next slot decision. No frame may be received meanwhile, because one can hold
  // an expiry back by a cycle that the ports do not show. With ring_clk locked to 5 core
  // cycles, a ring access reaches the registers a fixed time after its last byte, and each
  // expiry period can reach one offset in five.
  task automatic sweep_clear_against_expiry(input int latency, output int event_offset);
    int          read_saw [int];
    int          clear_left [int];
    int          nak;
    int          period;
    int          lead;
    int          round_trip;
    int          base;
    int          first;
    int          offset;
    int          target;
    int          kind;
    int          low;
    int          high;
    bit          have_low;
    bit          have_high;
    bit          done;
    int          lag_low;
    int          lag_high;
    int          candidates [4];
    longint      expiry_frame;
    longint      expiry;
    longint      actual;
    longint      call;
    logic [31:0] data;
    logic [31:0] count;
    string       outcomes;

    // the fixed part of the ring latency, from a read just after a NAK
    nak = nak_frames.size();
    wait_nak(nak, 2000);
    @(negedge ring_clk);
    call = core_cycle;
    reg_read(REG_RESP_TIMEOUTS, count);
    lead = int'(ring_byte_cycle - call);
    round_trip = int'(u_ring.first_received_edge - u_ring.last_sent_edge);
    check(count == 32'(expected_timeouts.value),
          $sformatf("RESP_TIMEOUTS is %0d before the sweep, the model counts %0d", count, expected_timeouts.value));
    base = int'(count);

    have_low = 1'b0;
    have_high = 1'b0;
    low = 0;
    high = 0;
    done = 1'b0;
    lag_low = 1000;
    lag_high = -1000;
    for (period = 0; period < 60 && !done; period++) begin
      expiry_frame = nak_frames[nak] + latency + 46;
      expiry = frame_end(expiry_frame);
      @(negedge ring_clk);
      first = int'(core_cycle + lead - expiry);

      // Reads search for the last offset that misses the expiry, then reads and clears fill
      // the offsets around it. A clear needs a count of at least 1, so that an expiry that
      // overrides it shows as 2.
      kind = NO_ACCESS;
      offset = 0;
      if (!have_low || !have_high || high - low > 1) begin
        target = !have_low && !have_high ? -10 : !have_high ? low + 8 : !have_low ? high - 8 : (low + high) / 2;
        for (int candidate = first; candidate < first + 200; candidate += 5) begin
          if ((!have_low || candidate > low) && (!have_high || candidate < high) &&
              (kind == NO_ACCESS || (candidate - target) * (candidate - target) < (offset - target) * (offset - target))) begin
            kind = READ_ACCESS;
            offset = candidate;
          end
        end
      end else begin
        candidates = '{low, high, low - 1, high + 1};
        foreach (candidates[i]) begin
          if (kind == NO_ACCESS && reachable(candidates[i], first)) begin
            if (!clear_left.exists(candidates[i]) && base >= 1) begin
              kind = CLEAR_ACCESS;
              offset = candidates[i];
            end else if (!read_saw.exists(candidates[i])) begin
              kind = READ_ACCESS;
              offset = candidates[i];
            end
          end
        end
      end

      if (kind != NO_ACCESS) begin
        call = expiry + offset - lead;
        while (core_cycle < call) @(negedge ring_clk);
        if (kind == READ_ACCESS) reg_read(REG_RESP_TIMEOUTS, data);
        else reg_write(REG_RESP_TIMEOUTS, 32'd0);
        check(ring_byte_cycle - call == lead,
              $sformatf("ring access called at cycle %0d sent its last byte %0d cycles later, earlier ones %0d",
                        call, ring_byte_cycle - call, lead));
        check(u_ring.first_received_edge - u_ring.last_sent_edge == round_trip,
              $sformatf("%s of RESP_TIMEOUTS answered %0d ring cycles after its last byte, the first read %0d",
                        kind == READ_ACCESS ? "read" : "clear", u_ring.first_received_edge - u_ring.last_sent_edge, round_trip));
      end

      // the expiry as it happened, its NAK, and a read well before the next expiry
      while (tx_frames <= expiry_frame && core_cycle < expiry + 1000) cycles(1);
      if (tx_frames <= expiry_frame) begin
        check(1'b0, $sformatf("frame %0d not sent by cycle %0d", expiry_frame, core_cycle));
        finish_run();
      end
      actual = tx_frame_end[expiry_frame % FRAME_HISTORY];
      check(actual == expiry, $sformatf("frame %0d ended at cycle %0d, predicted %0d", expiry_frame, actual, expiry));
      wait_nak(nak + 1, 2000);
      if (nak_cycles[nak + 1] - actual < lag_low) lag_low = int'(nak_cycles[nak + 1] - actual);
      if (nak_cycles[nak + 1] - actual > lag_high) lag_high = int'(nak_cycles[nak + 1] - actual);
      while (core_cycle < actual + 60) @(negedge ring_clk);
      reg_read(REG_RESP_TIMEOUTS, count);
      check(ring_byte_cycle - actual >= 40 && ring_byte_cycle - actual <= 200,
            $sformatf("read after the expiry of cycle %0d sent at cycle %0d, outside the quiet time", actual, ring_byte_cycle));

      case (kind)
        READ_ACCESS: begin
          check(data == 32'(base) || data == 32'(base + 1),
                $sformatf("RESP_TIMEOUTS read %0d at offset %0d, %0d before the expiry", data, offset, base));
          read_saw[offset] = data == 32'(base + 1);
          if (data == 32'(base)) begin
            if (!have_low || offset > low) low = offset;
            have_low = 1'b1;
          end else begin
            if (!have_high || offset < high) high = offset;
            have_high = 1'b1;
          end
          check(count == 32'(base + 1), $sformatf("RESP_TIMEOUTS is %0d after one expiry from %0d", count, base));
        end
        CLEAR_ACCESS: begin
          check(count <= 32'd1,
                $sformatf("RESP_TIMEOUTS is %0d after a clear at offset %0d from an expiry, at most 1", count, offset));
          clear_left[offset] = int'(count);
        end
        default: begin
          check(count == 32'(base + 1), $sformatf("RESP_TIMEOUTS is %0d after one expiry from %0d", count, base));
        end
      endcase
      base = int'(count);
      if (have_low && have_high && low >= high) begin
        check(1'b0, $sformatf("a read at offset %0d missed the expiry and one at %0d saw it", low, high));
        finish_run();
      end
      nak++;

      done = have_low && have_high && high == low + 1;
      for (int k = low - 1; k <= high + 1; k++) done = done && clear_left.exists(k) && read_saw.exists(k);
    end

    outcomes = "";
    foreach (read_saw[k]) begin
      string seen;
      seen = read_saw[k] ? "saw" : "missed";
      outcomes = $sformatf("%s read %0d %s,", outcomes, k, seen);
    end
    foreach (clear_left[k]) outcomes = $sformatf("%s clear %0d left %0d,", outcomes, k, clear_left[k]);
    $display("expiry sweep over %0d periods, offsets from the expiry's frame end:%s ring latency %0d cycles, NAK %0d to %0d cycles after the frame end",
             period, outcomes, lead, lag_low, lag_high);
    check(done, $sformatf("the sweep did not reach a read and a clear at offsets %0d to %0d in %0d expiry periods", low - 1, high + 1, period));

    // A read misses the expiry only where a clear keeps it. A clear that keeps it one offset
    // after a read has missed it met the expiry in its own cycle.
    foreach (clear_left[k]) begin
      if (read_saw.exists(k)) check(read_saw[k] || clear_left[k] == 1,
                                    $sformatf("at offset %0d the read missed the expiry and the clear lost it", k));
      foreach (clear_left[j]) check(!(j > k && clear_left[j] > clear_left[k]),
                                    $sformatf("a clear at offset %0d left %0d and one at %0d left %0d", k, clear_left[k], j, clear_left[j]));
    end
    event_offset = low;
    if (done) begin
      check(clear_left[low] == 1 && clear_left[high] == 0,
            $sformatf("clears at offsets %0d and %0d left %0d and %0d, reads there missed and saw the expiry, so reads and writes reach the registers at different times",
                      low, high, clear_left[low], clear_left[high]));
    end
  endtask

  // The first ring read after a core reset, released a set number of cycles after the read
  // starts. The count of the reference model goes with the reset.
  task automatic read_across_core_release(input int delay, output int status, output logic [31:0] data);
    u_driver.enable = 1'b0;
    set_core_reset(1'b0);
    cycles(8);
    expected_timeouts.reset();
    @(negedge ring_clk);
    fork
      u_ring.access(8'h01, REG_RESP_TIMEOUTS, 32'd0, RING_OK, RING_CORE_IN_RESET, data, status);
      begin
        cycles(delay);
        #0.23;
        core_rst_n = 1'b1;
      end
    join
  endtask

  // CTRL writes and held clears of RESP_TIMEOUTS at set cycles from an expiry. The clear sweep
  // found the ring offset at which an access meets the expiry in its own cycle, and each case
  // puts its access at a given number of cycles after that. Any other CTRL write that a case
  // needs first lands where it falls, and the model takes every access and the expiry in the
  // order of their cycles. The count is read in the quiet time after each expiry.
  typedef struct {
    logic [31:0] from_ctrl;
    bit          is_clear;
    logic [31:0] data;
    int          cycle;
  } hold_case_t;

  task automatic sweep_hold_against_expiry(input int latency, input int event_offset);
    hold_case_t     cases [$];
    bit             done [$];
    smr_ref_counter swept;
    int             nak;
    int             lead;
    int             first;
    int             chosen;
    int             offset;
    int             after_event;
    int             left;
    int             period;
    bit             applied;
    longint         expiry_frame;
    longint         expiry;
    longint         actual;
    longint         call;
    logic [31:0]    count;
    string          outcomes;

    // set, release, a held clear, and writes that leave the hold as it is
    for (int cycle = -1; cycle <= 1; cycle++) begin
      cases.push_back('{32'h1, 1'b0, 32'h3, cycle});
      cases.push_back('{32'h3, 1'b0, 32'h1, cycle});
      cases.push_back('{32'h3, 1'b1, 32'h0, cycle});
    end
    for (int cycle = -1; cycle <= 0; cycle++) begin
      cases.push_back('{32'h3, 1'b0, 32'h3, cycle});
      cases.push_back('{32'h1, 1'b0, 32'h1, cycle});
    end
    foreach (cases[i]) done.push_back(1'b0);
    left = cases.size();

    nak = nak_frames.size();
    wait_nak(nak, 2000);
    @(negedge ring_clk);
    call = core_cycle;
    reg_read(REG_RESP_TIMEOUTS, count);
    lead = int'(ring_byte_cycle - call);
    swept = new(expected_ctrl);
    swept.value = count;

    outcomes = "";
    for (period = 0; period < 100 && left > 0; period++) begin
      expiry_frame = nak_frames[nak] + latency + 46;
      expiry = frame_end(expiry_frame);
      applied = 1'b0;

      // a case that starts from the present CTRL, else a write that starts the next case
      for (int attempt = 0; attempt < 2; attempt++) begin
        @(negedge ring_clk);
        first = int'(core_cycle + lead - expiry);
        chosen = -1;
        foreach (cases[i]) begin
          if (chosen < 0 && !done[i] && cases[i].from_ctrl == expected_ctrl.value() &&
              reachable(event_offset + cases[i].cycle, first)) chosen = i;
        end
        if (chosen >= 0 || attempt == 1) break;
        foreach (cases[i]) begin
          if (chosen < 0 && !done[i] && cases[i].from_ctrl != expected_ctrl.value()) chosen = i;
        end
        if (chosen < 0) break;
        u_ring.write(REG_CTRL, cases[chosen].from_ctrl);
        after_event = int'(ring_byte_cycle - expiry) - event_offset;
        if (after_event >= 0 && !applied) begin
          swept.count();
          applied = 1'b1;
        end
        expected_ctrl.write(cases[chosen].from_ctrl);
        chosen = -1;
      end

      if (chosen >= 0) begin
        offset = event_offset + cases[chosen].cycle;
        call = expiry + offset - lead;
        while (core_cycle < call) @(negedge ring_clk);
        if (cases[chosen].is_clear) u_ring.write(REG_RESP_TIMEOUTS, cases[chosen].data);
        else u_ring.write(REG_CTRL, cases[chosen].data);
        after_event = int'(ring_byte_cycle - expiry) - event_offset;
        check(after_event == cases[chosen].cycle,
              $sformatf("access meant for cycle %0d of an expiry came at cycle %0d", cases[chosen].cycle, after_event));
        if (cases[chosen].is_clear) begin
          if (after_event > 0 && !applied) swept.count();
          swept.clear(after_event == 0);
          applied = applied || after_event >= 0;
        end else begin
          if (after_event >= 0 && !applied) begin
            swept.count();
            applied = 1'b1;
          end
          expected_ctrl.write(cases[chosen].data);
        end
      end

      // the expiry as it happened, its NAK, and a read well before the next expiry
      while (tx_frames <= expiry_frame && core_cycle < expiry + 1000) cycles(1);
      if (tx_frames <= expiry_frame) begin
        check(1'b0, $sformatf("frame %0d not sent by cycle %0d", expiry_frame, core_cycle));
        finish_run();
      end
      actual = tx_frame_end[expiry_frame % FRAME_HISTORY];
      check(actual == expiry, $sformatf("frame %0d ended at cycle %0d, predicted %0d", expiry_frame, actual, expiry));
      if (!applied) swept.count();
      wait_nak(nak + 1, 2000);
      while (core_cycle < actual + 60) @(negedge ring_clk);
      reg_read(REG_RESP_TIMEOUTS, count);
      check(ring_byte_cycle - actual >= 40 && ring_byte_cycle - actual <= 200,
            $sformatf("read after the expiry of cycle %0d sent at cycle %0d, outside the quiet time", actual, ring_byte_cycle));
      if (chosen >= 0) begin
        check(count == 32'(swept.value),
              $sformatf("RESP_TIMEOUTS is %0d after %s %h with CTRL at %h, %0d cycles after an expiry; the model counts %0d",
                        count, cases[chosen].is_clear ? "a clear" : "a CTRL write of", cases[chosen].data,
                        cases[chosen].from_ctrl, cases[chosen].cycle, swept.value));
        outcomes = $sformatf("%s %s %h from CTRL %h at %0d left %0d,", outcomes, cases[chosen].is_clear ? "clear" : "CTRL",
                             cases[chosen].data, cases[chosen].from_ctrl, cases[chosen].cycle, count);
        done[chosen] = 1'b1;
        left--;
      end else begin
        check(count == 32'(swept.value),
              $sformatf("RESP_TIMEOUTS is %0d after an expiry with CTRL at %h; the model counts %0d", count,
                        expected_ctrl.value(), swept.value));
      end
      swept.value = count;
      nak++;
    end
    $display("hold sweep over %0d periods, cycles from the expiry:%s", period, outcomes);
    check(left == 0, $sformatf("%0d of the hold cases not reached in %0d expiry periods", left, period));

    // released just after a NAK, and NAKS_SENT cleared after the next, because the model judges
    // a NAK by the hold when it shows on tx, some cycles after the register file counted it
    nak = nak_frames.size();
    wait_nak(nak, 2000);
    reg_write(REG_CTRL, 32'h1);
    expect_ctrl("after the hold sweep");
    wait_nak(nak + 1, 2000);
    reg_write(REG_NAKS_SENT, 32'd0);
    expected_naks.clear(1'b0);
  endtask

  // Timeouts after a later echo and unknown frames, a sweep of the clear across an expiry, the
  // first ring reads after a ring reset and a core reset, and lane overflows. RESP_TIMEOUTS
  // stops at 0xFFFF by the same counter logic as every other counter, which no run takes that far.
  task automatic run_counters();
    int          fired;
    int          waited;
    int          nak;
    int          status;
    int          low;
    int          high;
    int          middle;
    int          event_offset;
    int          held_from;
    logic [31:0] data;
    u_clocks.ring_core_ratio = 5;
    u_device.marker_interval = 256;
    u_ring.gap_percent = 0;
    u_ring.gap_after = -1;
    start_up();
    clear_counters();
    expected_timeouts.reset();
    expected_seq_errors.reset();
    expected_naks.reset();

    // a later echo and two unknown frames, each a sequence error and no timeout
    u_driver.valid_percent = 100;
    u_driver.enable = 1'b1;
    cycles(2000);
    fired = u_device.faults_fired;
    u_device.lose_response_number = u_device.sent_total + 40;
    after_fault(fired, "lost response");
    expected_seq_errors.count();
    wait_drained(20000);
    for (int i = 0; i < 2; i++) begin
      logic [7:0] odd;
      odd = i == 0 ? 8'h50 : 8'h37;
      fired = u_device.faults_fired;
      u_device.odd_frame = odd;
      after_fault(fired, $sformatf("frame of type %0d code %0d", odd[7:4], odd[3:0]));
      expected_seq_errors.count();
    end
    expect_model_counter(REG_SEQ_ERRORS, expected_seq_errors, "SEQ_ERRORS after a later echo and two unknown frames");
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after a later echo and two unknown frames");
    expect_model_counter(REG_NAKS_SENT, expected_naks, "NAKS_SENT after a later echo and two unknown frames");

    // Lane 0 reset in mid-traffic: every NAK from here until the link has recovered is a
    // timeout's.
    u_driver.enable = 1'b1;
    cycles(1500);
    naks_are_timeouts = 1'b1;
    set_lane_reset(0, 1'b0);
    cycles(100);
    u_driver.enable = 1'b0;
    nak = nak_frames.size();
    wait_nak(nak + 1, 2000);
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after two timeouts in a lane reset");
    expect_model_counter(REG_SEQ_ERRORS, expected_seq_errors, "SEQ_ERRORS after two timeouts in a lane reset");
    sweep_clear_against_expiry(64, event_offset);
    sweep_hold_against_expiry(64, event_offset);

    // the rest of the lane reset, the relock and the recovery, from a clear just after a NAK
    nak = nak_frames.size();
    wait_nak(nak, 2000);
    reg_write(REG_RESP_TIMEOUTS, 32'd0);
    expected_timeouts.clear(1'b0);
    wait_nak(nak + 2, 2000);
    set_lane_reset(0, 1'b1);
    wait_status(32'h3, 4000, "relock after the lane 0 reset", waited);
    u_driver.enable = 1'b1;
    cycles(2000);
    wait_drained(20000);
    naks_are_timeouts = 1'b0;
    check(expected_timeouts.value >= 2, $sformatf("only %0d timeouts after the clear", expected_timeouts.value));
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after the lane reset");
    expect_model_counter(REG_SEQ_ERRORS, expected_seq_errors, "SEQ_ERRORS after the lane reset");
    expect_model_counter(REG_NAKS_SENT, expected_naks, "NAKS_SENT after the lane reset");
    expect_counter(REG_CRC_ERRORS, 0, 0, "CRC_ERRORS after the lane reset");
    expect_counter(REG_ALIGN_LOSSES, 1, 1, "ALIGN_LOSSES after the lane reset");

    // The node takes bytes from the fifth edge after the rise of ring_rst_n, and a ring reset
    // keeps the counters.
    set_ring_reset(1'b0);
    repeat (6) @(posedge ring_clk);
    set_ring_reset(1'b1);
    repeat (4) @(posedge ring_clk);
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS in the first cycle after a ring reset");
    check(u_ring.first_byte_edge == 5,
          $sformatf("first ring byte after the ring reset taken at edge %0d after release, expected 5", u_ring.first_byte_edge));

    // The latest core release after which the read still finds the core out of reset makes
    // it the first access that the ring can make. Found with the counter at 0, it is then
    // repeated with timeouts counted before the reset.
    low = 1;
    high = 80;
    read_across_core_release(low, status, data);
    check(status == RING_OK, $sformatf("read with the core released %0d cycles after it started has status %0d", low, status));
    read_across_core_release(high, status, data);
    check(status == RING_CORE_IN_RESET, $sformatf("read with the core released %0d cycles after it started has status %0d", high, status));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      read_across_core_release(middle, status, data);
      if (status == RING_OK) low = middle;
      else high = middle;
    end
    wait_restart_after_reset(6000, "link up after the core reset search", waited);
    u_driver.enable = 1'b1;
    cycles(300);
    naks_are_timeouts = 1'b1;
    u_device.silent = 1'b1;
    u_driver.enable = 1'b0;
    nak = nak_frames.size();
    wait_nak(nak + 1, 2000);
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS before the core reset");
    check(expected_timeouts.value >= 2, $sformatf("only %0d timeouts before the core reset", expected_timeouts.value));
    read_across_core_release(low, status, data);
    check(status == RING_OK && data == 32'd0,
          $sformatf("RESP_TIMEOUTS read %0d with status %0d in the first access after a core reset, expected 0 with status 0", data, status));
    read_across_core_release(low + 1, status, data);
    check(status == RING_CORE_IN_RESET,
          $sformatf("read with the core released %0d cycles after it started has status %0d, one cycle earlier gave the first access", low + 1, status));
    $display("core reset: the first ring access after it is a read that started %0d cycles before core_rst_n rose", low);
    naks_are_timeouts = 1'b0;
    u_device.silent = 1'b0;
    wait_restart_after_reset(6000, "link up after the core reset", waited);
    u_driver.enable = 1'b1;
    cycles(1000);
    wait_drained(20000);
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after the core reset");

    // Timeouts during a hold are lost. A core reset ends the hold, and the timeouts after it
    // count again.
    reg_write(REG_CTRL, 32'h3);
    expect_ctrl("before timeouts during a hold");
    held_from = expected_timeouts.value;
    u_driver.enable = 1'b1;
    cycles(300);
    naks_are_timeouts = 1'b1;
    u_device.silent = 1'b1;
    u_driver.enable = 1'b0;
    nak = nak_frames.size();
    wait_nak(nak + 1, 2000);
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after two timeouts during a hold");
    check(expected_timeouts.value == held_from,
          $sformatf("the model counted %0d timeouts during a hold", expected_timeouts.value - held_from));
    read_across_core_release(low, status, data);
    check(status == RING_OK && data == 32'd0,
          $sformatf("RESP_TIMEOUTS read %0d with status %0d in the first access after a core reset during a hold", data, status));
    expect_ctrl("after a core reset during a hold");
    u_device.silent = 1'b0;
    wait_restart_after_reset(6000, "link up after a core reset during a hold", waited);
    u_driver.enable = 1'b1;
    cycles(300);
    u_device.silent = 1'b1;
    u_driver.enable = 1'b0;
    nak = nak_frames.size();
    wait_nak(nak + 1, 2000);
    check(expected_timeouts.value >= 2, $sformatf("only %0d timeouts after a core reset that ended a hold", expected_timeouts.value));
    expect_model_counter(REG_RESP_TIMEOUTS, expected_timeouts, "RESP_TIMEOUTS after a core reset that ended a hold");
    naks_are_timeouts = 1'b0;
    u_device.silent = 1'b0;
    set_core_reset(1'b0);
    cycles(8);
    expected_timeouts.reset();
    set_core_reset(1'b1);
    wait_restart_after_reset(6000, "link up after the core reset that follows the held timeouts", waited);
    u_driver.enable = 1'b1;
    cycles(1000);
    wait_drained(20000);

    // One lane clock stopped for 80 frames with the link idle. The stopped lane holds every
    // four-lane pop, so the others fill and overflow. Each entry dropped before the search flag
    // reaches a lane counts again. That takes about 8 ns, and three entries were seen in every
    // case, so up to four are allowed. The device then sends the stopped lane 80 frames ahead
    // to restore the skew.
    for (int stopped = 0; stopped < 2; stopped++) begin
      u_clocks.lane_skipped_edges[stopped] = 4 * 80;
      wait (u_clocks.lane_skipped_edges[stopped] == 0);
      u_device.lane_delay[stopped] -= 80;
      wait_status(32'h3, 4000, $sformatf("relock after lane %0d stopped", stopped), waited);
      expect_counter(REG_ALIGN_LOSSES, 1, 1, $sformatf("ALIGN_LOSSES after lane %0d stopped", stopped));
      expect_counter(REG_CRC_ERRORS, 0, 0, $sformatf("CRC_ERRORS after lane %0d stopped", stopped));
      for (int lane = 0; lane < 4; lane++)
        expect_counter(REG_LANE_OVERFLOWS + 8'(lane), lane == stopped ? 0 : 1, lane == stopped ? 0 : 4,
                       $sformatf("LANE_OVERFLOWS_%0d after lane %0d stopped", lane, stopped));
    end
    for (int lane = 0; lane < 4; lane++)
      expect_register(REG_LANE_OVERFLOWS + 8'(lane), 32'd0, $sformatf("LANE_OVERFLOWS_%0d after its clear", lane));

    // Lanes 3 and 0 stop with the counters held, so every lane overflows during a hold. The
    // lock is seen lost, and no overflow or loss of lock is counted.
    reg_write(REG_CTRL, 32'h3);
    expect_ctrl("before lanes stop during a hold");
    for (int turn = 0; turn < 2; turn++) begin
      int          stopped;
      logic [31:0] status_seen;
      stopped = turn == 0 ? 3 : 0;
      u_clocks.lane_skipped_edges[stopped] = 4 * 80;
      wait (u_clocks.lane_skipped_edges[stopped] == 0);
      u_device.lane_delay[stopped] -= 80;
      reg_read(REG_STATUS, status_seen);
      check(status_seen[1] == 1'b0, $sformatf("lanes still locked after lane %0d stopped during a hold (STATUS %h)", stopped, status_seen));
      wait_status(32'h3, 4000, $sformatf("relock after lane %0d stopped during a hold", stopped), waited);
      expect_register(REG_ALIGN_LOSSES, 32'd0, $sformatf("ALIGN_LOSSES after lane %0d stopped during a hold", stopped));
      for (int lane = 0; lane < 4; lane++)
        expect_register(REG_LANE_OVERFLOWS + 8'(lane), 32'd0,
                        $sformatf("LANE_OVERFLOWS_%0d after lane %0d stopped during a hold", lane, stopped));
    end
    reg_write(REG_CTRL, 32'h1);
    expect_ctrl("after the lanes stopped during a hold");
    u_driver.enable = 1'b1;
    cycles(1000);
    wait_drained(20000);
  endtask

  // end of run

  task automatic finish_run();
    string reason;
    cycles(20);
    check(u_monitor.pace_windows > 0, "no transmit pacing window was checked");
    check(u_device.markers_judged > 0, "no marker spacing was checked");
    check(u_monitor.hold_cycles > 0, "tx_data was checked in no cycle without a beat");
    if (u_scoreboard.pending != 0) begin
      failures++;
      $error("%s: %0d commands never answered", test_name, u_scoreboard.pending);
    end
    u_scoreboard.report_pending();
    reason = "";
    if (failures > 0) reason = $sformatf("%0d failed checks", failures);
    else if (u_scoreboard.errors > 0) reason = $sformatf("%0d scoreboard errors", u_scoreboard.errors);
    else if (u_monitor.port_errors > 0) reason = $sformatf("%0d port errors", u_monitor.port_errors);
    else if (u_ring.errors > 0) reason = $sformatf("%0d ring errors", u_ring.errors);
    else if (u_device.marker_errors > 0) reason = $sformatf("%0d marker spacing errors", u_device.marker_errors);
    else if (u_scoreboard.answered == 0) reason = "no command was answered";
    $display("%s: %0d issued, %0d answered (%0d data checks, %0d UNKNOWN), %0d discarded by core reset, %0d ring accesses, %0d pacing windows, %0d marker gaps, %0d cycles",
             test_name, u_scoreboard.issued, u_scoreboard.answered, u_scoreboard.data_checked,
             u_scoreboard.answered_unknown, u_scoreboard.discarded, u_ring.accesses, u_monitor.pace_windows,
             u_device.markers_judged, core_cycle);
    if (reason == "") $display("BENCH PASS");
    else $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("scale=%d", scale_percent)) ;
    if ($value$plusargs("ring_gap=%d", ring_gap_percent)) u_ring.gap_percent = ring_gap_percent;
    if ($value$plusargs("ring_gap_after=%d", u_ring.gap_after)) ;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!crc_self_test()) begin
      failures++;
      $error("CRC-16 self test failed");
    end
    $display("run %s", test_name);
    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "slow":     run_slow();
      "skew":     run_skew();
      "faults":   run_faults();
      "resets":   run_resets();
      "offsets":  run_offsets();
      "drain":    run_drain();
      "restart":  run_restart();
      "mixed":    run_mixed();
      "xcheck":   run_xcheck();
      "counters": run_counters();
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
    limit_us = 400;
    if ($value$plusargs("limit_us=%d", limit_us)) ;
    #(limit_us * 1000.0);
    $error("%s: watchdog after %0d us", test_name, limit_us);
    $display("BENCH FAIL watchdog at %0d us", limit_us);
    $finish;
  end

  always @(posedge core_clk) begin
    if (u_scoreboard.pending > 0 && core_rst_n && !u_device.silent &&
        u_scoreboard.cycle - u_scoreboard.last_answer_cycle > 30000 && resp_ready) begin
      $error("%s: no response for 30000 cycles with %0d commands in flight", test_name, u_scoreboard.pending);
      $display("BENCH FAIL no progress");
      $finish;
    end
  end

endmodule
