`timescale 1ns/1ps
// Unit testbench of the ring node and the core side of its access handshake, through a ring
// reset while the core clock stands still
module ring_reset_unit_tb;
  localparam int TIMEOUT_CYCLES = 64;

  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  logic       core_rst;
  logic       ring_rst;
  logic       core_port_rst;
  logic       ring_port_rst;
  logic [3:0] rx_rst;

  logic        access_toggle;
  logic [7:0]  access_address;
  logic        access_write;
  logic [15:0] access_write_data;
  logic        ring_in_reset;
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

  logic [7:0] received [$];
  int misses = 0;

  // The lane domains are not used here, so their clocks and resets stay low.
  smr_reset_sync u_rst (
    .core_clk(core_clk),
    .rx_clk(4'd0),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(4'd0),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .core_rst(core_rst),
    .rx_rst(rx_rst),
    .ring_rst(ring_rst),
    .core_port_rst(core_port_rst),
    .ring_port_rst(ring_port_rst)
  );

  smr_regs u_regs (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_locked(1'b0),
    .align_loss(1'b0),
    .lane_overflow(4'd0),
    .lane_in_reset(4'd0),
    .link_up(1'b0),
    .restarting(1'b0),
    .draining(1'b0),
    .link_dead(1'b0),
    .outstanding(8'd0),
    .count_crc_error(1'b0),
    .count_seq_error(1'b0),
    .count_timeout(1'b0),
    .count_nak_sent(1'b0),
    .count_nak_received(1'b0),
    .count_replay(1'b0),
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

  smr_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .port_rst(ring_port_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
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

  // clock edges
  // The bench gives every edge itself, so that the core clock can stop between two edges.
  task automatic core_edge();
    #0.25 core_clk = 1'b1;
    #0.25 core_clk = 1'b0;
  endtask

  task automatic ring_edge();
    #0.25 ring_clk = 1'b1;
    if (ring_out_valid === 1'b1) begin
      received.push_back(ring_out_data);
    end
    #0.25 ring_clk = 1'b0;
  endtask

  // Four core edges to a ring edge, close to the ratio of the two clocks
  task automatic ring_cycle(bit core_runs = 1'b1);
    if (core_runs) begin
      repeat (4) core_edge();
    end
    ring_edge();
  endtask

  task automatic send_byte(logic [7:0] value, bit core_runs = 1'b1);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    ring_cycle(core_runs);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic send_packet(logic [7:0] bytes [7]);
    foreach (bytes[i]) begin
      send_byte(bytes[i]);
    end
  endtask

  // Waits for one whole packet on the ring output and checks its status and low data byte.
  task automatic expect_response(string name, logic [7:0] command, logic [7:0] data_low);
    int cycles = 0;
    while ((received.size() < 7) && (cycles < TIMEOUT_CYCLES)) begin
      ring_cycle();
      cycles++;
    end
    if (received.size() < 7) begin
      $display("MISS %s: %0d of 7 response bytes within %0d ring cycles", name, received.size(),
               TIMEOUT_CYCLES);
      misses++;
    end else if ((received[1] !== command) || (received[6] !== data_low)) begin
      $display("MISS %s: response %h %h %h %h %h %h %h, expected command %h and data byte %h", name,
               received[0], received[1], received[2], received[3], received[4], received[5],
               received[6], command, data_low);
      misses++;
    end else begin
      $display("%s: response %h %h %h %h %h %h %h", name, received[0], received[1], received[2],
               received[3], received[4], received[5], received[6]);
    end
    received.delete();
  endtask

  initial begin
    // both domains in reset, then running
    repeat (8) ring_cycle();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (16) ring_cycle();

    // A read of CTRL leaves the access toggle at 1 and the packet register holding the answer
    // (status 0, data 0x00000001).
    send_packet('{8'h00, COMMAND_READ, ADDRESS_CTRL, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_response("read of CTRL after reset", 8'h80, 8'h01);
    repeat (20) ring_cycle();

    // core reset, which the ring node sees
    core_rst_n = 1'b0;
    repeat (4) ring_cycle();
    core_rst_n = 1'b1;

    // The core clock stops after the third edge of the release, while the core is still in
    // reset. SMR integration notes, section Left to the chip, excludes a stopped core_clk with
    // core_rst_n high, so this case lies outside the interface.
    repeat (3) core_edge();

    // Six bytes of a write to CTRL reach the node. The seventh is registered in the cycle
    // before the ring reset, so it stands at the node's input in the reset's first cycle.
    send_byte(8'h00, 1'b0);
    send_byte(COMMAND_WRITE, 1'b0);
    send_byte(ADDRESS_CTRL, 1'b0);
    send_byte(8'h00, 1'b0);
    send_byte(8'h00, 1'b0);
    ring_rst_n = 1'b0;
    send_byte(8'h00, 1'b0);
    ring_rst_n = 1'b1;
    send_byte(8'h03, 1'b0);
    repeat (8) ring_cycle(1'b0);

    // The core clock runs again, and the core takes the toggle that the ring reset reloaded for
    // a request. It writes CTRL from the packet register, which holds 0x0001 (the value that
    // CTRL already has) unless the reset's first cycle stored the last byte (0x03).
    repeat (40) ring_cycle();
    if (received.size() != 0) begin
      $display("MISS %0d bytes sent by the node during the resets", received.size());
      misses++;
      received.delete();
    end

    send_packet('{8'h00, COMMAND_READ, ADDRESS_CTRL, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_response("read of CTRL after the resets", 8'h80, 8'h01);

    if (misses == 0) begin
      $display("ring reset unit: PASS");
    end else begin
      $display("ring reset unit: FAIL, %0d misses", misses);
      $fatal(1, "ring reset unit: FAIL");
    end
    $finish;
  end
endmodule
