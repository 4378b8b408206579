// Unit testbench of the error counters in the register file, through its ring access port
module counters_unit_tb;
  localparam int COUNTERS = 12;
  localparam int LOCKED_WRITES = 5;
  localparam int ACCESS_LIMIT = 64;
  localparam int FULL = 'hFFFF;

  // ring status codes
  localparam int STATUS_DONE = 0;
  localparam int STATUS_CORE_IN_RESET = 1;
  localparam int STATUS_REFUSED = 3;

  // registers for locked writes and refusals
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_LATENCY = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;

  // counter names in address order, from 0x10
  string names [COUNTERS] = '{
    "CRC_ERRORS", "SEQ_ERRORS", "NAKS_SENT", "NAKS_RECEIVED", "REPLAYS", "LOCKED_WRITES",
    "ALIGN_LOSSES", "RESP_TIMEOUTS", "LANE_OVERFLOWS0", "LANE_OVERFLOWS1", "LANE_OVERFLOWS2",
    "LANE_OVERFLOWS3"
  };

  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        ring_in_reset = 1'b1;

  // one event input per counter, in address order; LOCKED_WRITES has none
  logic [COUNTERS-1:0] events = '0;
  logic [7:0]  outstanding = 8'd0;

  logic        access_toggle = 1'b0;
  logic [7:0]  access_address = 8'd0;
  logic        access_write = 1'b0;
  logic [15:0] access_write_data = 16'd0;

  logic        access_ack_toggle;
  logic [31:0] access_read_data;
  logic [1:0]  access_status;
  logic        core_in_reset;

  logic        cfg_link_enable;
  logic [7:0]  cfg_latency;
  logic [7:0]  cfg_lane_order;
  logic [7:0]  cfg_pace_num;
  logic [7:0]  cfg_pace_den;
  logic [15:0] cfg_marker_interval;

  always #0.5 core_clk = !core_clk;

  smr_regs dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_locked(1'b1),
    .align_loss(events[6]),
    .lane_overflow(events[11:8]),
    .lane_in_reset(4'd0),
    .link_up(1'b1),
    .restarting(1'b0),
    .draining(1'b0),
    .link_dead(1'b0),
    .outstanding(outstanding),
    .count_crc_error(events[0]),
    .count_seq_error(events[1]),
    .count_timeout(events[7]),
    .count_nak_sent(events[2]),
    .count_nak_received(events[3]),
    .count_replay(events[4]),
    .cfg_link_enable(cfg_link_enable),
    .cfg_latency(cfg_latency),
    .cfg_lane_order(cfg_lane_order),
    .cfg_pace_num(cfg_pace_num),
    .cfg_pace_den(cfg_pace_den),
    .cfg_marker_interval(cfg_marker_interval),
    .access_toggle(access_toggle),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .ring_in_reset(ring_in_reset),
    .access_ack_toggle(access_ack_toggle),
    .access_read_data(access_read_data),
    .access_status(access_status),
    .core_in_reset(core_in_reset)
  );

  // rising edges so far, read at falling edges
  int edges = 0;
  always @(posedge core_clk) edges <= edges + 1;

  int expected [COUNTERS];
  bit expected_hold = 1'b0;
  bit expected_link_enable = 1'b1;
  int misses = 0;
  int checks = 0;
  int accesses = 0;
  int latency = 0;

  function automatic logic [7:0] address_of(int counter);
    return 8'h10 + 8'(counter);
  endfunction

  function automatic string label(int counter);
    return $sformatf("0x%02h %s", address_of(counter), names[counter]);
  endfunction

  task automatic miss(string message);
    misses++;
    if (misses <= 40) $display("MISS %s", message);
  endtask

  task automatic expect_equal(string what, int seen, int wanted);
    checks++;
    if (seen != wanted) miss($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, wanted));
  endtask

  task automatic finish_run();
    if (misses == 0) begin
      $display("counters unit: PASS, %0d checks, %0d accesses, %0d cycles", checks, accesses, edges);
      $finish;
    end else begin
      $display("counters unit: FAIL, %0d misses in %0d checks", misses, checks);
      $fatal(1, "counters unit failed");
    end
  endtask

  // ring access
  // Address and data are set with the toggle and held, as the ring node holds them until
  // the acknowledge. The access is taken as done at the first falling edge that sees the
  // acknowledge toggle equal to the request toggle.
  task automatic start_access(logic [7:0] address, logic write, logic [15:0] data, output int start);
    access_address = address;
    access_write = write;
    access_write_data = data;
    access_toggle = !access_toggle;
    accesses++;
    start = edges;
  endtask

  task automatic wait_acknowledge(int start);
    while (access_ack_toggle != access_toggle) begin
      @(negedge core_clk);
      if (edges - start > ACCESS_LIMIT) begin
        miss($sformatf("no acknowledge within %0d cycles of an access to 0x%02h", ACCESS_LIMIT, access_address));
        finish_run();
      end
    end
    latency = edges - start;
  endtask

  task automatic access(logic [7:0] address, logic write, logic [15:0] data, output logic [31:0] read_data,
                        output int status);
    int start;
    @(negedge core_clk);
    start_access(address, write, data, start);
    @(negedge core_clk);
    wait_acknowledge(start);
    read_data = access_read_data;
    status = int'(access_status);
  endtask

  task automatic read_counter(int counter, output int value);
    logic [31:0] data;
    int status;
    access(address_of(counter), 1'b0, 16'd0, data, status);
    expect_equal($sformatf("read status of %s", label(counter)), status, STATUS_DONE);
    expect_equal($sformatf("upper bits of %s", label(counter)), int'(data[31:16]), 0);
    value = int'(data[15:0]);
  endtask

  task automatic check_counter(int counter, string step);
    int value;
    read_counter(counter, value);
    expect_equal($sformatf("%s after %s", label(counter), step), value, expected[counter]);
  endtask

  task automatic check_all(string step);
    for (int counter = 0; counter < COUNTERS; counter++) check_counter(counter, step);
  endtask

  // clear by a write of any value
  task automatic clear(int counter, logic [15:0] data);
    logic [31:0] read_data;
    int status;
    access(address_of(counter), 1'b1, data, read_data, status);
    expect_equal($sformatf("write status of %s", label(counter)), status, STATUS_DONE);
    expect_equal($sformatf("write read data of %s", label(counter)), read_data, 0);
    expected[counter] = 0;
  endtask

  // a refused write to an idle-only register, counted or not
  task automatic refused_write(logic [7:0] address, logic [15:0] data, bit counted);
    logic [31:0] read_data;
    int status;
    access(address, 1'b1, data, read_data, status);
    expect_equal($sformatf("write status of 0x%02h", address), status, STATUS_REFUSED);
    if (counted && !expected_hold && expected[LOCKED_WRITES] != FULL) expected[LOCKED_WRITES]++;
  endtask

  task automatic plain_write(logic [7:0] address, logic [15:0] data);
    logic [31:0] read_data;
    int status;
    access(address, 1'b1, data, read_data, status);
    expect_equal($sformatf("write status of 0x%02h", address), status, STATUS_DONE);
  endtask

  // Events of one counter in consecutive cycles. Locked writes take one access each, made
  // with the link enabled and a value in range.
  task automatic count(int counter, int number);
    if (counter == LOCKED_WRITES) begin
      repeat (number) refused_write(ADDRESS_LATENCY, 16'd64, 1'b1);
      return;
    end
    @(negedge core_clk);
    events[counter] = 1'b1;
    repeat (number) @(negedge core_clk);
    events[counter] = 1'b0;
    if (!expected_hold) expected[counter] = (expected[counter] + number > FULL) ? FULL : expected[counter] + number;
  endtask

  task automatic write_ctrl(logic [15:0] data);
    plain_write(ADDRESS_CTRL, data);
    expected_link_enable = data[0];
    expected_hold = data[1];
  endtask

  task automatic check_ctrl(string step);
    logic [31:0] read_data;
    int status;
    access(ADDRESS_CTRL, 1'b0, 16'd0, read_data, status);
    expect_equal($sformatf("read status of CTRL after %s", step), status, STATUS_DONE);
    expect_equal($sformatf("CTRL after %s", step), int'(read_data), {30'd0, expected_hold, expected_link_enable});
    expect_equal($sformatf("cfg_link_enable after %s", step), int'(cfg_link_enable), int'(expected_link_enable));
  endtask

  // A clearing write with one event at a chosen edge, offset from the edge that acknowledges
  // the write. The edge is predicted from the last access's latency and then checked.
  task automatic clear_at_event(int counter, int offset, int wanted);
    write_at_event(counter, address_of(counter), 16'h5A5A, offset);
    expected[counter] = wanted;
    check_counter(counter, $sformatf("a clear with an event %0d cycles from it", offset));
  endtask

  task automatic write_at_event(int counter, logic [7:0] address, logic [15:0] data, int offset);
    int start;
    int event_edge;
    int seen = -1;
    @(negedge core_clk);
    start_access(address, 1'b1, data, start);
    event_edge = start + latency + offset;
    while (edges < event_edge + 1 || access_ack_toggle != access_toggle) begin
      events[counter] = edges == event_edge - 1;
      @(negedge core_clk);
      if (access_ack_toggle == access_toggle && seen < 0) seen = edges;
      if (edges - start > ACCESS_LIMIT) begin
        miss($sformatf("no acknowledge of a write of 0x%02h with an event of %s", address, label(counter)));
        finish_run();
      end
    end
    events[counter] = 1'b0;
    expect_equal($sformatf("acknowledge edge of a write of 0x%02h with an event of %s", address, label(counter)),
                 seen - start, latency);
    expect_equal($sformatf("write status of 0x%02h", address), int'(access_status), STATUS_DONE);
  endtask

  // A CTRL write with one event of a counter at an offset from the write's access cycle. The
  // event is judged by the hold before the write up to that cycle, and by the new one after it.
  task automatic ctrl_at_event(int counter, logic [15:0] data, int offset);
    bit counted;
    counted = offset <= 0 ? !expected_hold : !data[1];
    write_at_event(counter, ADDRESS_CTRL, data, offset);
    if (counted && expected[counter] != FULL) expected[counter]++;
    expected_link_enable = data[0];
    expected_hold = data[1];
    check_counter(counter, $sformatf("a CTRL write of 0x%04h with an event %0d cycles from it", data, offset));
    check_ctrl($sformatf("a write of 0x%04h with an event", data));
  endtask

  // The hold on one counter: events during it are lost and clears leave 0, also with an event
  // in the clear's cycle, and a set or a release counts an event by the cycle of the write.
  task automatic test_hold(int counter);
    count(counter, 3);
    write_ctrl(16'h0003);
    check_ctrl($sformatf("a hold before events of %s", label(counter)));
    count(counter, 20);
    check_all($sformatf("20 events of %s during a hold", label(counter)));
    clear(counter, 16'h0002);
    check_counter(counter, "a clear during a hold");
    if (counter == LOCKED_WRITES) begin
      count(counter, 3);
      check_counter(counter, "refused writes during a hold");
      write_ctrl(16'h0001);
      count(counter, 2);
      check_all($sformatf("the release of %s", label(counter)));
      return;
    end

    for (int offset = -1; offset <= 1; offset++) begin
      write_ctrl(16'h0001);
      count(counter, 4);
      write_ctrl(16'h0003);
      clear_at_event(counter, offset, 0);
    end

    for (int offset = -1; offset <= 1; offset++) begin
      write_ctrl(16'h0001);
      count(counter, 2);
      ctrl_at_event(counter, 16'h0003, offset);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      write_ctrl(16'h0003);
      ctrl_at_event(counter, 16'h0001, offset);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      write_ctrl(16'h0003);
      ctrl_at_event(counter, 16'h0003, offset);
      write_ctrl(16'h0001);
      ctrl_at_event(counter, 16'h0001, offset);
    end
    check_all($sformatf("the hold steps of %s", label(counter)));
  endtask

  // Every bit pattern of CTRL through the write, with bits above the two ignored
  task automatic test_ctrl();
    logic [15:0] values [6] = '{16'h0002, 16'h0003, 16'h0000, 16'hFFFE, 16'hFFFD, 16'h0001};
    foreach (values[i]) begin
      write_ctrl(values[i]);
      check_ctrl($sformatf("a write of 0x%04h", values[i]));
    end
  endtask

  // Events of every counter during a hold, a core reset that ends it, and events from the
  // first cycle after the reset
  task automatic test_reset_during_hold();
    write_ctrl(16'h0003);
    @(negedge core_clk);
    events = '1;
    repeat (5) @(negedge core_clk);
    check_all("events of every counter at once during a hold");

    core_rst = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    expected_hold = 1'b0;
    expected_link_enable = 1'b1;
    repeat (3) @(negedge core_clk);
    events = '0;
    for (int counter = 0; counter < COUNTERS; counter++) expected[counter] = counter == LOCKED_WRITES ? 0 : 3;
    check_all("events in the first three cycles after a core reset during a hold");
    check_ctrl("a core reset during a hold");
  endtask

  // A clearing write with the event held high from before the request to the acknowledge
  task automatic clear_during_events(int counter);
    int start;
    @(negedge core_clk);
    events[counter] = 1'b1;
    repeat (3) @(negedge core_clk);
    start_access(address_of(counter), 1'b1, 16'hFFFF, start);
    @(negedge core_clk);
    wait_acknowledge(start);
    events[counter] = 1'b0;
    expect_equal($sformatf("write status of %s", label(counter)), int'(access_status), STATUS_DONE);
    expected[counter] = 1;
    check_counter(counter, "a clear during held events");
  endtask

  task automatic test_counter(int counter);
    clear(counter, 16'(counter * 16'h1357));
    check_all($sformatf("a clear of %s", label(counter)));

    // one by one
    for (int number = 1; number <= 5; number++) begin
      count(counter, 1);
      repeat (2) @(negedge core_clk);
      check_counter(counter, $sformatf("event %0d", number));
    end

    // up to the limit and past it
    count(counter, FULL - 1 - expected[counter]);
    check_counter(counter, "counting to 0xFFFE");
    count(counter, 1);
    check_counter(counter, "counting to 0xFFFF");
    count(counter, 1);
    check_counter(counter, "one event at 0xFFFF");
    count(counter, 300);
    check_all($sformatf("300 events of %s at 0xFFFF", label(counter)));

    // clears
    clear(counter, 16'h0000);
    check_counter(counter, "a write of 0x0000");
    count(counter, 7);
    clear(counter, 16'hFFFF);
    check_counter(counter, "a write of 0xFFFF");
    if (counter != LOCKED_WRITES) begin
      count(counter, 9);
      clear_at_event(counter, -1, 0);
      count(counter, 9);
      clear_at_event(counter, 0, 1);
      count(counter, 9);
      clear_at_event(counter, 1, 1);
      count(counter, 9);
      clear_during_events(counter);
    end

    // left at its own value for the later steps
    count(counter, 'h100 + counter - expected[counter]);
    check_all($sformatf("the steps of %s", label(counter)));
  endtask

  // Refusals that do not count, and locked writes with the link disabled but a frame
  // outstanding, which do, with the value out of range too.
  task automatic test_refusals();
    refused_write(ADDRESS_STATUS, 16'h0001, 1'b0);
    plain_write(ADDRESS_CTRL, 16'h0000);
    refused_write(ADDRESS_LATENCY, 16'd8, 1'b0);
    plain_write(ADDRESS_LATENCY, 16'd80);
    expect_equal("LATENCY after an accepted write", int'(cfg_latency), 80);
    check_all("refusals with the link idle");

    @(negedge core_clk);
    outstanding = 8'd1;
    refused_write(ADDRESS_LATENCY, 16'd64, 1'b1);
    refused_write(ADDRESS_LATENCY, 16'd8, 1'b1);
    @(negedge core_clk);
    outstanding = 8'd0;
    plain_write(ADDRESS_CTRL, 16'h0001);
    check_all("locked writes with a frame outstanding");
  endtask

  task automatic test_reset();
    logic [31:0] read_data;
    int status;
    int start;

    // every counter at once
    @(negedge core_clk);
    events = '1;
    repeat (3) @(negedge core_clk);
    events = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter != LOCKED_WRITES) expected[counter] += 3;
    end
    check_all("events of every counter at once");

    // events during a core reset do not count
    @(negedge core_clk);
    core_rst = 1'b1;
    events = '1;
    repeat (4) @(negedge core_clk);
    access(address_of(7), 1'b0, 16'd0, read_data, status);
    expect_equal("status of a read in a core reset", status, STATUS_CORE_IN_RESET);
    expect_equal("read data in a core reset", read_data, 0);
    access(address_of(7), 1'b1, 16'd0, read_data, status);
    expect_equal("status of a write in a core reset", status, STATUS_CORE_IN_RESET);
    events = '0;
    for (int counter = 0; counter < COUNTERS; counter++) expected[counter] = 0;

    // an access in the first cycle after the reset
    @(negedge core_clk);
    core_rst = 1'b0;
    start_access(address_of(7), 1'b0, 16'd0, start);
    @(negedge core_clk);
    wait_acknowledge(start);
    expect_equal("status of a read just after a core reset", int'(access_status), STATUS_DONE);
    expect_equal("0x17 RESP_TIMEOUTS just after a core reset", access_read_data, 0);
    check_all("a core reset");

    count(7, 2);
    check_all("events after a core reset");
  endtask

  initial begin
    for (int counter = 0; counter < COUNTERS; counter++) expected[counter] = 0;

    // both resets, then the core's alone
    repeat (6) @(negedge core_clk);
    ring_in_reset = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (2) @(negedge core_clk);
    check_all("reset");

    // every counter at its own value, so that a move of another counter shows
    for (int counter = 0; counter < COUNTERS; counter++) count(counter, counter + 1);
    check_all("the first counts");

    test_counter(7);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter != 7) test_counter(counter);
    end
    test_refusals();
    test_reset();
    test_ctrl();
    for (int counter = 0; counter < COUNTERS; counter++) test_hold(counter);
    test_reset_during_hold();
    finish_run();
  end

  initial begin
    #20ms;
    miss("watchdog");
    finish_run();
  end
endmodule
