// Scan shift testbench for the gate-level netlist: one tester clock on all six clock pins
`timescale 1ns / 1ps

module scan_shift_tb;
  logic        tester_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Resets are held inactive, and data inputs low, since shift ignores them.
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rx_rst_n0 = 1'b1;
  logic        rx_rst_n1 = 1'b1;
  logic        rx_rst_n2 = 1'b1;
  logic        rx_rst_n3 = 1'b1;
  logic        req_valid = 1'b0;
  logic        resp_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [21:0] req_addr = '0;
  logic [63:0] req_data = '0;
  logic [1:0]  req_op = '0;
  logic [15:0] req_tag = '0;
  logic [7:0]  ring_in_data = '0;
  logic [31:0] rx_data0 = '0;
  logic [31:0] rx_data1 = '0;
  logic [31:0] rx_data2 = '0;
  logic [31:0] rx_data3 = '0;
  wire         req_ready;
  wire         resp_valid;
  wire         ring_out_valid;
  wire         tx_valid;
  wire [63:0]  resp_data;
  wire [3:0]   resp_status;
  wire [15:0]  resp_tag;
  wire [7:0]   ring_out_data;
  wire [127:0] tx_data;

  smr dut (
    .core_clk(tester_clock),
    .rx_clk0(tester_clock),
    .rx_clk1(tester_clock),
    .rx_clk2(tester_clock),
    .rx_clk3(tester_clock),
    .ring_clk(tester_clock),
    .*
  );

  // 100 MHz tester clock
  always #5 tester_clock = ~tester_clock;

  // Each cycle the output is read just after the rising edge, then read again and the
  // next input bit set while the clock is low. The first reading is what the next
  // block's first flop takes on that edge.
  logic [15:0] scan_out_high;
  int cycles;
  int seed;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: +cycles=N is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge tester_clock);
      #1;
      scan_out_high = scan_out;
      @(negedge tester_clock);
      #1;
      scan_in = 16'($urandom);
      $display("shift %b %b %b", scan_in, scan_out_high, scan_out);
    end
    $finish;
  end
endmodule
