`timescale 1ns/1ps
// Scoreboard: every tag answered once, in bank order, with the model's result
module smr_tb_scoreboard
  import smr_ref::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req_valid,
  input  logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [15:0] req_tag,
  input  logic [21:0] req_addr,
  input  logic [63:0] req_data,
  input  logic        resp_valid,
  input  logic        resp_ready,
  input  logic [15:0] resp_tag,
  input  logic [3:0]  resp_status,
  input  logic [63:0] resp_data
);

  smr_ref_model model;

  // UNKNOWN is only expected once the test has let the link die
  bit          unknown_allowed = 1'b0;

  int          issued = 0;
  int          answered = 0;
  int          answered_unknown = 0;
  int          answered_reserved = 0;
  int          answered_out_of_range = 0;
  int          data_checked = 0;
  int          discarded = 0;
  int          errors = 0;
  int          pending = 0;
  longint      last_answer_cycle = 0;
  longint      cycle = 0;

  // longest wait for a response while commands were in flight, since the test cleared it
  longint      longest_gap = 0;
  longint      first_unknown_cycle = -1;
  longint      last_unknown_cycle = -1;

  logic [15:0] bank_order [16][$];

  initial model = new();

  function automatic void fail(input string message);
    errors++;
    $error("scoreboard: %s", message);
  endfunction

  // Commands still open when a core reset is released were discarded with it.
  function automatic void discard_all();
    for (int bank = 0; bank < 16; bank++) begin
      for (int i = 0; i < bank_order[bank].size(); i++) begin
        model.forget(bank_order[bank][i]);
        discarded++;
        pending--;
      end
      bank_order[bank].delete();
    end
  endfunction

  always @(posedge core_rst_n) discard_all();

  function automatic longint gap_now();
    if (pending > 0 && cycle - last_answer_cycle > longest_gap) return cycle - last_answer_cycle;
    return longest_gap;
  endfunction

  function automatic void report_pending();
    int shown;
    shown = 0;
    for (int bank = 0; bank < 16; bank++)
      for (int i = 0; i < bank_order[bank].size(); i++)
        if (shown++ < 8) $display("unanswered: tag %h, bank %0d, position %0d", bank_order[bank][i], bank, i);
  endfunction

  // Ports are judged only once the first core reset has acted, which takes two edges
  // with the pin low; before that a netlist from a random start may show anything.
  int  reset_edges = 0;
  bit  reset_acted = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (reset_acted && req_valid === 1'b1 && req_ready === 1'b1) begin
      if (model.is_issued(req_tag)) fail($sformatf("tag %h issued while still in flight", req_tag));
      if (pending == 0) last_answer_cycle = cycle;
      model.issue(req_tag, req_op, req_addr, req_data);
      bank_order[req_addr[3:0]].push_back(req_tag);
      issued++;
      pending++;
    end

    if (reset_acted && resp_valid === 1'b1 && resp_ready === 1'b1) begin
      check_response(resp_tag, resp_status, resp_data);
    end

    // counted after the checks, so the edge that completes the reset is not judged
    if (core_rst_n !== 1'b1 && reset_edges < 2) reset_edges++;
    if (reset_edges >= 2) reset_acted = 1'b1;
  end

  function automatic void check_response(input logic [15:0] tag, input logic [3:0] status, input logic [63:0] data);
    response_t expected;
    logic [3:0] bank;
    int position;

    if (cycle - last_answer_cycle > longest_gap) longest_gap = cycle - last_answer_cycle;
    last_answer_cycle = cycle;
    if (!model.is_issued(tag)) begin
      fail($sformatf("response for tag %h, which is not in flight (status %0d data %h)", tag, status, data));
      return;
    end
    bank = model.issued[tag].address[3:0];
    position = -1;
    for (int i = 0; i < bank_order[bank].size(); i++) if (bank_order[bank][i] == tag && position < 0) position = i;
    if (position != 0)
      fail($sformatf("tag %h answered at position %0d of bank %0d, ahead of tag %h", tag, position, bank, bank_order[bank][0]));
    if (position >= 0) bank_order[bank].delete(position);
    answered++;
    pending--;

    if (status == 4'd9) begin
      answered_unknown++;
      if (first_unknown_cycle < 0) first_unknown_cycle = cycle;
      last_unknown_cycle = cycle;
      if (!unknown_allowed) fail($sformatf("tag %h answered UNKNOWN while the link was up", tag));
      if (data != 64'd0) fail($sformatf("tag %h answered UNKNOWN with data %h", tag, data));
      model.answered_unknown(tag);
      return;
    end

    expected = model.respond(tag);
    if (status == 4'd8) answered_reserved++;
    if (status == 4'd1) answered_out_of_range++;
    if (status != expected.status) begin
      fail($sformatf("tag %h status %0d, expected %0d", tag, status, expected.status));
    end else if (expected.data_known || expected.status != 4'd0) begin
      data_checked++;
      if (data != expected.data) fail($sformatf("tag %h data %h, expected %h", tag, data, expected.data));
    end
  endfunction

endmodule
