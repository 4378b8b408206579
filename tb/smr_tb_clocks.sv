`timescale 1ns/1ps
// Core, lane and ring clocks of the testbench
module smr_tb_clocks (
  output logic       core_clk,
  output logic [3:0] rx_clk,
  output logic       ring_clk
);

  real core_period_ns = 0.941;
  real lane_period_ns;
  real ring_period_ns = 4.0;

  // When set at time zero, ring_clk is this many core periods and phase-locked to core_clk.
  int  ring_core_ratio = 0;

  // set at time zero by the test, read once the clocks start
  real lane_ppm [4] = '{0.0, 0.0, 0.0, 0.0};
  real lane_phase_ns [4] = '{0.11, 0.47, 0.83, 0.29};

  // edges that a lane clock leaves out, as when the PHY loses the lane for a while
  int  lane_skipped_edges [4] = '{0, 0, 0, 0};

  initial begin
    core_clk = 1'b0;
    rx_clk = 4'b0000;
    ring_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 0.5 || core_period_ns > 20.0) core_period_ns = 0.941;
    end

    // The lanes keep the standard grade's ratio to the core at every grade, so a frame
    // still takes 2.66 core cycles: 1.2497 ns at 0.941 and 1.0625 ns at 0.800.
    lane_period_ns = core_period_ns * 85.0 / 64.0;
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

  // The ring clock starts 0.3 ns after the core clock, so a locked one keeps its edges
  // 0.3 ns after core edges, away from every edge that samples a crossing.
  initial begin
    realtime next_edge;
    #1;
    if (ring_core_ratio > 0) ring_period_ns = ring_core_ratio * core_period_ns;
    next_edge = $realtime + 0.3;
    forever begin
      next_edge = next_edge + ring_period_ns / 2.0;
      #(next_edge - $realtime) ring_clk = ~ring_clk;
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
        #(next_edge - $realtime);
        if (lane_skipped_edges[lane] > 0) lane_skipped_edges[lane]--;
        else rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

endmodule
