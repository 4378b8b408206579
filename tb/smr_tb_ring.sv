`timescale 1ns/1ps
// Ring master: one access outstanding, every response checked
module smr_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  // Invalid cycles between the bytes of a packet, at most 7 in a row: random with
  // gap_percent, one more after byte gap_after, or exactly fixed_gap when that is set.
  int  gap_percent = 0;
  int  gap_after = -1;
  int  fixed_gap = -1;
  int  timeout_cycles = 600;
  int  accesses = 0;
  int  errors = 0;

  logic [7:0] received [$];

  // rising edges since ring_rst_n rose, and the one that took the first byte after it
  int  edges_since_release = 0;
  int  first_byte_edge = -1;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // bytes that the node sent on consecutive cycles, and packets cut by a ring reset
  int  out_run = 0;
  bit  out_run_cut = 1'b0;
  int  cut_packets = 0;

  // Received bytes are framed like a node's: 16 invalid cycles in a row drop a partial packet.
  int  idle_run = 0;
  int  dropped_parts = 0;

  // edges that sampled the last byte sent and the first byte received
  longint edges = 0;
  longint last_sent_edge = -1;
  longint first_received_edge = -1;

  always @(posedge ring_clk) begin
    edges++;
    if (ring_in_valid === 1'b1) last_sent_edge = edges;
    if (ring_out_valid === 1'b1) begin
      if (received.size() == 0) first_received_edge = edges;
      received.push_back(ring_out_data);
      idle_run = 0;
    end else if (idle_run < 16) begin
      idle_run++;
      if (idle_run == 16 && received.size() % 7 != 0) begin
        repeat (received.size() % 7) void'(received.pop_back());
        dropped_parts++;
      end
    end
    if (ring_rst_n !== 1'b1) out_run_cut = 1'b1;
    if (ring_out_valid === 1'b1) begin
      out_run++;
    end else if (out_run > 0) begin
      if (out_run_cut && out_run % 7 != 0) cut_packets++;
      else if (out_run % 7 != 0) fail($sformatf("the node sent %0d bytes on consecutive cycles, a packet is 7", out_run));
      out_run = 0;
    end
    if (ring_out_valid !== 1'b1) out_run_cut = 1'b0;
    if (ring_rst_n !== 1'b1) begin
      edges_since_release = 0;
      first_byte_edge = -1;
    end else begin
      if (edges_since_release < 1000000) edges_since_release++;
      if (ring_in_valid === 1'b1 && first_byte_edge < 0) first_byte_edge = edges_since_release;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $error("ring: %s", message);
  endfunction

  // Bytes change on the falling edge, away from the rising edge that samples them.
  task automatic send_bytes(input logic [7:0] bytes [$]);
    int gap;
    foreach (bytes[i]) begin
      gap = 0;
      if (i > 0 && fixed_gap >= 0) begin
        gap = fixed_gap;
      end else if (i > 0) begin
        if (gap_after >= 0 && i == gap_after + 1) gap = 1;
        while (gap < 7 && $urandom_range(99) < gap_percent) gap++;
      end
      repeat (gap) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic send_packet(input logic [7:0] packet [7]);
    logic [7:0] bytes [$];
    foreach (packet[i]) bytes.push_back(packet[i]);
    send_bytes(bytes);
  endtask

  // Stretches the invalid cycles that follow the last byte sent to count in all, so the
  // next byte comes in the cycle after them.
  task automatic idle(input int count);
    repeat (count - 1) @(negedge ring_clk);
  endtask

  // Sends a packet so that byte first_kept is the first one offered after the node leaves
  // its reset, after the fourth edge that follows the rise of ring_rst_n.
  task automatic send_across_release(input logic [7:0] packet [7], input int first_kept);
    @(negedge ring_clk);
    while (ring_rst_n !== 1'b1 || edges_since_release < 4 - first_kept) @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Offers a byte in every cycle until the node leaves its reset, after the fourth edge
  // that follows the rise of ring_rst_n.
  task automatic offer_through_reset(input logic [7:0] junk);
    @(negedge ring_clk);
    while (ring_rst_n !== 1'b1 || edges_since_release < 4) begin
      ring_in_valid = 1'b1;
      ring_in_data = junk;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Returns 1 when a whole packet came back within the time-out.
  task automatic wait_packet(output logic [7:0] packet [7], output bit complete);
    int waited;
    waited = 0;
    while (received.size() < 7 && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    complete = received.size() >= 7;
    for (int i = 0; i < 7; i++) packet[i] = complete ? received.pop_front() : 8'h00;
  endtask

  // One register access to this node. The response status must be one of the
  // two given (pass the same value twice for one answer). A single process runs every
  // access, so its body is compiled once however many places call it.
  logic [7:0]  job_command;
  logic [7:0]  job_address;
  logic [31:0] job_write_data;
  int          job_status_a;
  int          job_status_b;
  logic [31:0] job_read_data;
  int          job_status;
  bit          job_pending = 1'b0;

  task automatic access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] write_data,
                        input int status_a, input int status_b,
                        output logic [31:0] read_data, output int status);
    job_command = command;
    job_address = address;
    job_write_data = write_data;
    job_status_a = status_a;
    job_status_b = status_b;
    job_pending = 1'b1;
    wait (!job_pending);
    read_data = job_read_data;
    status = job_status;
  endtask

  initial begin
    logic [7:0] packet [7];
    logic [7:0] answer [7];
    bit         complete;
    forever begin
      wait (job_pending);
      packet = '{8'd0, job_command, job_address, job_write_data[31:24], job_write_data[23:16], job_write_data[15:8],
                 job_write_data[7:0]};
      received.delete();
      send_packet(packet);
      wait_packet(answer, complete);
      accesses++;
      job_read_data = 32'd0;
      job_status = -1;
      if (!complete) begin
        fail($sformatf("no response to command %h at register %h", job_command, job_address));
      end else begin
        job_status = answer[1][6:0];
        job_read_data = {answer[3], answer[4], answer[5], answer[6]};
        if (first_received_edge - last_sent_edge > 12)
          fail($sformatf("response to command %h at register %h began %0d cycles after the last request byte, at most 12",
                         job_command, job_address, first_received_edge - last_sent_edge));
        if (answer[0] != 8'd0 || answer[1][7] != 1'b1 || answer[2] != job_address)
          fail($sformatf("malformed response %p to command %h at register %h", answer, job_command, job_address));
        if (job_status != job_status_a && job_status != job_status_b)
          fail($sformatf("status %0d for command %h at register %h, expected %0d", job_status, job_command, job_address, job_status_a));
        if (job_status != 0 && job_read_data != 32'd0)
          fail($sformatf("status %0d with data %h at register %h", job_status, job_read_data, job_address));
        repeat ($urandom_range(3)) @(posedge ring_clk);
      end
      job_pending = 1'b0;
    end
  end

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int status;
    access(8'h01, address, 32'd0, 0, 0, data, status);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    access(8'h02, address, data, 0, 0, unused, status);
  endtask

  // A packet for a node further along must come out with its hop count one lower.
  task automatic forward(input logic [7:0] hops, input logic [7:0] address);
    logic [7:0] packet [7];
    logic [7:0] answer [7];
    bit         complete;
    packet = '{hops, 8'h01, address, 8'h12, 8'h34, 8'h56, 8'h78};
    received.delete();
    send_packet(packet);
    wait_packet(answer, complete);
    accesses++;
    packet[0] = hops - 8'd1;
    if (!complete) fail($sformatf("packet with hop count %0d was not forwarded", hops));
    else if (answer != packet) fail($sformatf("forwarded %p, expected %p", answer, packet));
    else if (first_received_edge - last_sent_edge != 4)
      fail($sformatf("forwarded packet began %0d cycles after its last byte was taken, expected 4", first_received_edge - last_sent_edge));
  endtask

endmodule
