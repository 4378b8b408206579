`timescale 1ns/1ps
// Core, lane and ring clocks of the testbench
module smr_tb_clocks (
  output logic       core_clk,
  output logic [3:0] rx_clk,
  output logic       ring_clk
);

  real core_period_ns = 0.941;
  real lane_period_ns = 1.25;
  real ring_period_ns = 4.0;

  // set at time zero by the test, read once the clocks start
  real lane_ppm [4] = '{0.0, 0.0, 0.0, 0.0};
  real lane_phase_ns [4] = '{0.11, 0.47, 0.83, 0.29};

  initial begin
    core_clk = 1'b0;
    rx_clk = 4'b0000;
    ring_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 0.5 || core_period_ns > 20.0) core_period_ns = 0.941;
    end
  end

  initial begin
    realtime next_edge;
    #1;
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + core_period_ns / 2.0;
      #(next_edge - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // Edge times are accumulated in real time and rounded per edge, because a fixed
  // rounded half period would lose the ppm offset at 1 ps resolution.
  for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
    initial begin
      realtime next_edge;
      real half_period;
      #1;
      half_period = lane_period_ns / (1.0 + lane_ppm[lane] * 1.0e-6) / 2.0;
      next_edge = $realtime + lane_phase_ns[lane];
      forever begin
        next_edge = next_edge + half_period;
        #(next_edge - $realtime) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

endmodule
