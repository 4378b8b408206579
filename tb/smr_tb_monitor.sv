`timescale 1ns/1ps
// Response port: resp_ready patterns and port rules
module smr_tb_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        req_ready,
  input  logic        resp_valid,
  input  logic [15:0] resp_tag,
  input  logic [3:0]  resp_status,
  input  logic [63:0] resp_data,
  input  logic        tx_valid,
  input  logic        ring_out_valid,
  output logic        resp_ready
);

  // 0 always ready, 1 random with ready_percent, 2 held low
  int   ready_mode = 0;
  int   ready_percent = 100;

  int   port_errors = 0;
  int   core_reset_cycles = 0;
  int   core_run_cycles = 0;
  int   ring_reset_cycles = 0;
  int   ring_run_cycles = 0;
  bit   stalled = 1'b0;
  logic [83:0] stalled_response;

  initial resp_ready = 1'b0;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: resp_ready <= 1'b1;
      1: resp_ready <= ($urandom_range(99) < ready_percent);
      default: resp_ready <= 1'b0;
    endcase
  end

  // The synchronized core reset acts a few cycles after the pin falls, so outputs are
  // judged from the fourth cycle of reset on.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
      stalled = 1'b0;
      if (core_reset_cycles >= 4 && (req_ready !== 1'b0 || resp_valid !== 1'b0 || tx_valid !== 1'b0)) begin
        port_errors++;
        $error("monitor: req_ready %b resp_valid %b tx_valid %b during core reset", req_ready, resp_valid, tx_valid);
      end
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
      if ($isunknown({req_ready, resp_valid, tx_valid})) begin
        port_errors++;
        $error("monitor: unknown control output after core reset (req_ready %b resp_valid %b tx_valid %b)",
               req_ready, resp_valid, tx_valid);
      end

      // a stalled response must hold
      if (stalled && (resp_valid !== 1'b1 || {resp_tag, resp_status, resp_data} !== stalled_response)) begin
        port_errors++;
        $error("monitor: stalled response tag %h changed before it was taken", stalled_response[83:68]);
      end
      stalled = (resp_valid === 1'b1) && (resp_ready !== 1'b1);
      stalled_response = {resp_tag, resp_status, resp_data};
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_run_cycles = 0;
      if (ring_reset_cycles >= 4 && ring_out_valid !== 1'b0) begin
        port_errors++;
        $error("monitor: ring_out_valid %b during ring reset", ring_out_valid);
      end
    end else begin
      ring_reset_cycles = 0;
      ring_run_cycles++;
      if ($isunknown(ring_out_valid)) begin
        port_errors++;
        $error("monitor: unknown ring_out_valid after ring reset");
      end
    end
  end

endmodule
