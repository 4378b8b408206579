// The block with its six clocks gated from one fast tick, for sequential proofs. The core
// clock may stop for a ring clock period only while core_rst_n is low.
module smr_running_clocks #(
  parameter int WINDOW = 16
) (
  input  logic         tick_clk,
  input  logic         core_tick,
  input  logic [3:0]   rx_tick,
  input  logic         ring_tick,

  input  logic         core_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [15:0]  req_tag,
  input  logic [21:0]  req_addr,
  input  logic [63:0]  req_data,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [15:0]  resp_tag,
  output logic [3:0]   resp_status,
  output logic [63:0]  resp_data,
  output logic [127:0] tx_data,
  output logic         tx_valid,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  logic       core_clk;
  logic [3:0] rx_clk;
  logic       ring_clk;
  logic       core_ticked;
  logic       core_reset_released;
  logic       ring_allowed;
  logic       ring_enable;

  // ring clock rule
  // A ring edge needs a core edge since the ring edge before it, or else core_rst_n low at
  // every tick in between. This follows from the clock frequencies of SMR interface, section
  // Ports (1.0625 GHz against 250 MHz), and SMR integration notes, section Left to the chip,
  // which keeps core_clk running while core_rst_n is high.
  assign ring_allowed = core_tick || core_ticked || !(core_reset_released || core_rst_n);
  assign ring_enable = ring_tick && ring_allowed;

  always_ff @(posedge tick_clk) begin
    if (ring_enable) begin
      core_ticked <= 1'b0;
      core_reset_released <= 1'b0;
    end else begin
      core_ticked <= core_ticked || core_tick;
      core_reset_released <= core_reset_released || core_rst_n;
    end
  end

  // clock gates
  ICGx1_ASAP7_75t_R u_core_gate (
    .CLK(tick_clk),
    .ENA(core_tick),
    .SE(1'b0),
    .GCLK(core_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_gate
    ICGx1_ASAP7_75t_R u_rx_gate (
      .CLK(tick_clk),
      .ENA(rx_tick[lane]),
      .SE(1'b0),
      .GCLK(rx_clk[lane])
    );
  end

  ICGx1_ASAP7_75t_R u_ring_gate (
    .CLK(tick_clk),
    .ENA(ring_enable),
    .SE(1'b0),
    .GCLK(ring_clk)
  );

  smr #(
    .WINDOW(WINDOW)
  ) u_smr (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_addr(req_addr),
    .req_data(req_data),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_tag(resp_tag),
    .resp_status(resp_status),
    .resp_data(resp_data),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n0),
    .rx_rst_n1(rx_rst_n1),
    .rx_rst_n2(rx_rst_n2),
    .rx_rst_n3(rx_rst_n3),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
