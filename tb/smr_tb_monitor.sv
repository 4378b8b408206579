`timescale 1ns/1ps
// Response port: resp_ready patterns, port rules in and after reset, transmit pacing and data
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
  input  logic [127:0] tx_data,
  input  logic        tx_valid,
  input  logic        ring_out_valid,
  output logic        resp_ready
);

  // 0 always ready, 1 random with ready_percent, 2 held low
  int   ready_mode = 0;
  int   ready_percent = 100;

  int   port_errors = 0;
  bit   stalled = 1'b0;
  logic [83:0] stalled_response;

  // reset windows, counted in rising edges of each domain's clock
  int   core_fall_edges = 0;
  int   core_rise_edges = 0;
  bit   core_asserted = 1'b0;
  bit   core_acted = 1'b0;
  bit   core_zero = 1'b0;
  int   ring_fall_edges = 0;
  int   ring_rise_edges = 0;
  bit   ring_asserted = 1'b0;
  bit   ring_acted = 1'b0;
  bit   ring_zero = 1'b0;

  // pacing: every window of pace_den cycles from the first beat after a reset holds pace_num beats
  int   pace_num = 64;
  int   pace_den = 85;
  bit   pace_on = 1'b1;
  bit   pace_started = 1'b0;
  int   first_beat_edge = -1;
  bit   tx_window [$];
  int   tx_beats = 0;
  longint pace_windows = 0;
  int   pace_errors = 0;

  // response drain after a hold-off
  bit   held_off = 1'b0;
  int   held_cycles = 0;
  int   naks_at_hold = 0;
  bit   hold_clean = 1'b0;
  int   queued_known = 0;
  longint drain_checked = 0;

  // transmit data between beats
  logic [127:0] last_beat = '0;
  bit     data_cleared = 1'b0;
  longint hold_cycles = 0;

  function automatic void fail(input string message);
    port_errors++;
    if (port_errors <= 20) $error("monitor: %s", message);
  endfunction

  function automatic void pace_hold();
    pace_on = 1'b0;
    tx_window.delete();
    tx_beats = 0;
  endfunction

  function automatic void pace_restart(input int num, input int den);
    pace_num = num;
    pace_den = den;
    pace_on = 1'b1;
    tx_window.delete();
    tx_beats = 0;
  endfunction

  initial begin
    resp_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      case (ready_mode)
        0: resp_ready = 1'b1;
        1: resp_ready = ($urandom_range(99) < ready_percent);
        default: resp_ready = 1'b0;
      endcase
    end
  end

  // Each reset is asserted after the second rising edge that follows the fall of its pin
  // and released after the fourth edge that follows its rise. The port flops are 0 in the
  // cycles launched from the second edge after the fall up to the third edge after the rise.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_rise_edges = 0;
      core_fall_edges++;
      if (core_fall_edges >= 2) begin
        core_asserted = 1'b1;
        core_acted = 1'b1;
      end
    end else begin
      core_fall_edges = 0;
      if (core_rise_edges < 1000000) core_rise_edges++;
    end
    core_zero = core_asserted && (core_rst_n !== 1'b1 || core_rise_edges <= 3);
    if (core_rst_n === 1'b1 && core_rise_edges >= 4) core_asserted = 1'b0;

    // a stalled response must hold
    if (core_rst_n !== 1'b1) begin
      stalled = 1'b0;
    end else begin
      if (stalled && (resp_valid !== 1'b1 || {resp_tag, resp_status, resp_data} !== stalled_response))
        fail($sformatf("stalled response tag %h changed before it was taken", stalled_response[83:68]));
      stalled = (resp_valid === 1'b1) && (resp_ready !== 1'b1);
      stalled_response = {resp_tag, resp_status, resp_data};
    end

    // A NAK seen by the device while resp_ready is held low, with no fault injected and the
    // device answering, means a response frame was refused for want of two free entries, so
    // the queue holds at least 127 responses and loses one per pop from then on. While that
    // count is above 0 and resp_ready is 1, resp_valid must be 1 in every cycle. NAKs in the
    // first 200 cycles of a hold are not counted, because their refusal may predate the hold.
    if (core_rst_n !== 1'b1) begin
      held_off = 1'b0;
      queued_known = 0;
    end else if (resp_ready !== 1'b1) begin
      if (!held_off) begin
        held_off = 1'b1;
        held_cycles = 0;
        hold_clean = smr_tb.u_device.faults_fired == 0;
      end
      held_cycles++;
      if (smr_tb.u_device.silent || smr_tb.u_device.hold_answer) hold_clean = 1'b0;
      if (held_cycles == 200) naks_at_hold = smr_tb.u_device.link_naks_received;
      if (held_cycles > 200 && hold_clean && smr_tb.u_device.link_naks_received > naks_at_hold)
        queued_known = 127;
    end else begin
      held_off = 1'b0;
      if (queued_known > 0) begin
        drain_checked++;
        if (resp_valid !== 1'b1)
          fail($sformatf("resp_valid 0 with resp_ready 1 and at least %0d responses queued", queued_known));
        else
          queued_known--;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_zero && (req_ready !== 1'b0 || resp_valid !== 1'b0 || tx_valid !== 1'b0))
      fail($sformatf("req_ready %b resp_valid %b tx_valid %b in core reset (edge %0d after the %s of core_rst_n)",
                     req_ready, resp_valid, tx_valid, core_rst_n ? core_rise_edges : core_fall_edges,
                     core_rst_n ? "rise" : "fall"));
    if (core_acted && $isunknown({req_ready, resp_valid, tx_valid}))
      fail($sformatf("unknown control output (req_ready %b resp_valid %b tx_valid %b)", req_ready, resp_valid, tx_valid));

    // the request queue is empty after a core reset, so req_ready is 1 once the port flop is out of reset
    if (core_rst_n === 1'b1 && core_rise_edges == 5 && req_ready !== 1'b1)
      fail("req_ready is 0 in the cycle after the fifth edge that follows the rise of core_rst_n");

    // The transmit path takes a few cycles after the release to send its first beat, and
    // the specification does not fix how many, so the windows start at that beat.
    if (core_rst_n !== 1'b1) begin
      pace_started = 1'b0;
    end else if (core_rise_edges >= 5 && !pace_started) begin
      if (tx_valid === 1'b1) begin
        pace_started = 1'b1;
        first_beat_edge = core_rise_edges;
      end else if (core_rise_edges == 5 + pace_den) begin
        fail($sformatf("no beat in the first %0d cycles after the core reset", pace_den));
      end
    end

    if (core_rst_n === 1'b1 && pace_started && pace_on) begin
      tx_window.push_back(tx_valid === 1'b1);
      if (tx_valid === 1'b1) tx_beats++;
      if (tx_window.size() > pace_den) begin
        if (tx_window.pop_front()) tx_beats--;
      end
      if (tx_window.size() == pace_den) begin
        pace_windows++;
        if (tx_beats != pace_num) begin
          pace_errors++;
          fail($sformatf("%0d beats in the last %0d cycles, PACE gives %0d", tx_beats, pace_den, pace_num));
        end
      end
    end else begin
      tx_window.delete();
      tx_beats = 0;
    end
  end

  // tx_data changes only with a beat. The data flops clear at the third edge after the fall
  // of core_rst_n, a cycle after tx_valid, so in the cycle between tx_data may hold the last
  // beat or 0, but never a beat that was not sent.
  always @(negedge core_clk) begin
    if (core_acted) begin
      if (core_zero && core_rst_n !== 1'b1 && core_fall_edges == 2) begin
        if (data_cleared && tx_data !== last_beat && tx_data !== '0)
          fail($sformatf("tx_data %h in the first cycle of a core reset, last beat %h", tx_data, last_beat));
        last_beat = '0;
      end else if (core_zero && core_rst_n !== 1'b1) begin
        if (tx_data !== '0) fail($sformatf("tx_data %h in core reset", tx_data));
        last_beat = '0;
        data_cleared = 1'b1;
      end else if (tx_valid === 1'b1) begin
        last_beat = tx_data;
      end else begin
        hold_cycles++;
        if (tx_data !== last_beat)
          fail($sformatf("tx_data changed to %h in a cycle without a beat, last beat %h", tx_data, last_beat));
      end
    end
  end

  final $display("- response drain: %0d cycles checked with queued responses known", drain_checked);

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_rise_edges = 0;
      ring_fall_edges++;
      if (ring_fall_edges >= 2) begin
        ring_asserted = 1'b1;
        ring_acted = 1'b1;
      end
    end else begin
      ring_fall_edges = 0;
      if (ring_rise_edges < 1000000) ring_rise_edges++;
    end
    ring_zero = ring_asserted && (ring_rst_n !== 1'b1 || ring_rise_edges <= 3);
    if (ring_rst_n === 1'b1 && ring_rise_edges >= 4) ring_asserted = 1'b0;
  end

  always @(negedge ring_clk) begin
    if (ring_zero && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b in ring reset (edge %0d after the %s of ring_rst_n)", ring_out_valid,
                     ring_rst_n ? ring_rise_edges : ring_fall_edges, ring_rst_n ? "rise" : "fall"));
    if (ring_acted && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid");
  end

endmodule
