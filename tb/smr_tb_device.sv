`timescale 1ns/1ps
// Device at the far end of the link
module smr_tb_device
  import smr_link_pkg::*;
(
  input  logic         core_clk,
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  input  logic [3:0]   rx_clk,
  output logic [31:0]  rx_data0,
  output logic [31:0]  rx_data1,
  output logic [31:0]  rx_data2,
  output logic [31:0]  rx_data3
);

  localparam int DEPTH = 4096;

  // settings
  int       latency = 64;
  int       marker_interval = 1024;
  int       lane_delay [4] = '{0, 0, 0, 0};
  logic [7:0] lane_order = 8'hE4;
  bit       silent = 1'b0;

  // a restart answer waits while this is set
  bit       hold_answer = 1'b0;

  // One-shot faults, each armed by the test and cleared when it fires. Response
  // numbers count first transmissions since the last restart, starting at 0.
  int       corrupt_response_number = -1;
  int       lose_response_number = -1;
  int       marker_response_number = -1;
  bit       corrupt_next_nak = 1'b0;
  bit       corrupt_next_request = 1'b0;
  bit       lose_next_request = 1'b0;
  bit       corrupt_next_restart = 1'b0;
  bit       lose_next_link_nak = 1'b0;

  // Frame of this type and code, sent once in place of an idle frame; 0 sends none.
  logic [7:0] odd_frame = 8'h00;

  // statistics for the test
  int       requests_executed = 0;
  int       bad_frames = 0;
  int       naks_sent = 0;
  int       link_naks_received = 0;
  int       replays_started = 0;
  int       restarts_received = 0;
  int       acks_sent = 0;
  int       responses_sent = 0;
  int       faults_fired = 0;
  int       slots_sent = 0;

  // restart answers whose last word has left on all four lanes
  int       acks_on_lanes = 0;
  longint   ack_slot = -1;
  int       lanes_with_ack = 0;

  // core cycles at which answers left on all lanes and restart frames arrived, and the first
  // marker of the last burst from the requester
  longint   core_cycles = 0;
  longint   ack_cycles [$];
  longint   restart_cycles [$];
  longint   burst_cycle = -1;
  longint   marker_cycle = -1;
  bit       in_burst = 1'b0;

  logic [63:0]  memory [logic [21:0]];

  // transmit state
  logic [255:0] frames [DEPTH];
  longint       generated = 0;
  int           burst_left = 4;
  int           marker_count = 0;
  bit           ack_pending = 1'b0;
  bit           nak_pending = 1'b0;
  logic [7:0]   nak_sequence = '0;
  bit           replaying = 1'b0;
  logic [7:0]   replay_pointer = '0;
  logic [7:0]   sent_next = '0;
  int           sent_total = 0;
  logic [255:0] history [256];
  longint       due_slot [$];
  logic [7:0]   due_echo [$];

  // receive state
  logic [7:0]   expected_request = '0;
  bit           nak_outstanding = 1'b0;
  bit           link_aligned = 1'b0;
  bit           have_beat0 = 1'b0;
  logic [127:0] beat0;

  // frame slots between the last two markers from the requester
  longint       rx_slots = 0;
  longint       last_marker_slot = -1;
  longint       marker_gap = -1;

  // MARKER_INTERVAL of the requester. The gap before a marker is judged at the next slot,
  // because a marker followed by another starts a restart burst and may come early.
  int           our_marker_interval = 1024;
  bit           marker_check_on = 1'b1;
  longint       unjudged_gap = -1;
  int           marker_errors = 0;
  int           markers_judged = 0;

  function automatic bit execute(input logic [88:0] slot, output logic [68:0] answer);
    logic [1:0]  op;
    logic [21:0] address;
    logic [63:0] data;
    logic [63:0] old_value;
    op = slot[87:86];
    address = slot[85:64];
    data = slot[63:0];
    answer = '0;
    if (!slot[88]) return 1'b1;
    answer[68] = 1'b1;
    if (op == 2'd3) return 1'b0;
    if (address[21:20] == 2'b11) begin
      answer[67:64] = STATUS_OUT_OF_RANGE;
      return 1'b1;
    end
    old_value = memory.exists(address) ? memory[address] : 64'd0;
    case (op)
      2'd0: answer[63:0] = old_value;
      2'd1: memory[address] = data;
      default: begin
        answer[63:0] = old_value;
        memory[address] = old_value + data;
      end
    endcase
    return 1'b1;
  endfunction

  function automatic void request_nak();
    if (!nak_outstanding) begin
      nak_pending = 1'b1;
      nak_sequence = expected_request;
      nak_outstanding = 1'b1;
    end
  endfunction

  function automatic void restart_link();
    restarts_received++;
    restart_cycles.push_back(core_cycles);
    expected_request = '0;
    nak_outstanding = 1'b0;
    nak_pending = 1'b0;
    replaying = 1'b0;
    sent_next = '0;
    sent_total = 0;
    due_slot.delete();
    due_echo.delete();
    ack_pending = 1'b1;
  endfunction

  function automatic void receive_request(input logic [255:0] frame);
    logic [68:0]  answer [2];
    logic [255:0] response;
    logic [7:0]   sequence_number;
    sequence_number = frame[235:228];
    if (sequence_number != expected_request) begin
      request_nak();
      return;
    end
    nak_outstanding = 1'b0;

    if (frame[88] && frame[177] && frame[67:64] == frame[156:153])
      $error("device: request frame %0d has both slots in bank %0d", sequence_number, frame[67:64]);

    response = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (!execute(frame[89*slot +: 89], answer[slot]))
        $error("device: request frame %0d slot %0d carries the reserved op", sequence_number, slot);
      response[69*slot +: 69] = answer[slot];
    end
    response[239:236] = TYPE_RESPONSE;
    response[235:228] = sequence_number;
    history[sequence_number] = seal(response);
    due_slot.push_back(generated + latency - 1);
    due_echo.push_back(sequence_number);
    expected_request = expected_request + 8'd1;
    requests_executed++;
  endfunction

  function automatic void receive_frame(input logic [255:0] frame);
    logic [3:0] frame_type;
    logic [3:0] code;
    bit         good;
    if (silent) return;
    frame_type = frame[239:236];
    code = frame[227:224];
    good = crc_good(frame);

    if (good && frame_type == TYPE_REQUEST && lose_next_request) begin
      lose_next_request = 1'b0;
      faults_fired++;
      return;
    end
    if (good && frame_type == TYPE_REQUEST && corrupt_next_request) begin
      corrupt_next_request = 1'b0;
      faults_fired++;
      good = 1'b0;
    end
    if (good && frame_type == TYPE_CONTROL && code == CODE_RESTART && corrupt_next_restart) begin
      corrupt_next_restart = 1'b0;
      faults_fired++;
      good = 1'b0;
    end
    if (good && frame_type == TYPE_CONTROL && code == CODE_NAK && lose_next_link_nak) begin
      lose_next_link_nak = 1'b0;
      faults_fired++;
      return;
    end

    if (!good || frame_type > TYPE_CONTROL ||
        (frame_type == TYPE_CONTROL && (code == 4'd0 || code > CODE_RESTART_ACK))) begin
      bad_frames++;
      request_nak();
      return;
    end

    case (frame_type)
      TYPE_REQUEST: receive_request(frame);
      TYPE_RESPONSE: $error("device: received a response frame from the requester");
      TYPE_CONTROL: begin
        case (code)
          CODE_NAK: begin
            link_naks_received++;
            start_replay(frame[223:216]);
          end
          CODE_RESTART: restart_link();
          default: $error("device: received RESTART_ACK from the requester");
        endcase
      end
      default: ;
    endcase
  endfunction

  // replay answered frames from the one named up to the newest sent
  function automatic void start_replay(input logic [7:0] first);
    logic [7:0] distance;
    distance = sent_next - first;
    if (distance != 8'd0 && int'(distance) <= sent_total) begin
      replaying = 1'b1;
      replay_pointer = first;
      replays_started++;
    end
  endfunction

  function automatic void judge_marker_gap();
    if (unjudged_gap > 0 && marker_check_on) begin
      markers_judged++;
      if (unjudged_gap != our_marker_interval) begin
        marker_errors++;
        $error("device: requester markers %0d frame slots apart, MARKER_INTERVAL is %0d", unjudged_gap, our_marker_interval);
      end
    end
    unjudged_gap = -1;
  endfunction

  always @(posedge core_clk) core_cycles++;

  // receive our beats, framed by the markers
  always @(posedge core_clk) begin
    logic [127:0] beat;
    if (tx_valid === 1'b1) begin
      beat = lanes_to_logical(tx_data, lane_order);
      if (tx_data == {4{MARKER_LO}}) begin
        if (last_marker_slot >= 0) begin
          marker_gap = rx_slots - last_marker_slot;
          unjudged_gap = marker_gap;
          if (marker_gap == 1) begin
            unjudged_gap = -1;
            marker_check_on = 1'b1;
            if (!in_burst) burst_cycle = marker_cycle;
          end
          in_burst = marker_gap == 1;
        end
        marker_cycle = core_cycles;
        last_marker_slot = rx_slots;
        rx_slots++;
        link_aligned = 1'b1;
        have_beat0 = 1'b1;
        beat0 = beat;
      end else if (link_aligned) begin
        if (!have_beat0) begin
          have_beat0 = 1'b1;
          beat0 = beat;
          judge_marker_gap();
          rx_slots++;
        end else begin
          have_beat0 = 1'b0;
          if (!(beat0 == {4{MARKER_LO}} && beat == {4{MARKER_HI}})) receive_frame({beat, beat0});
        end
      end
    end
  end

  // next frame slot of the device
  function automatic logic [255:0] next_frame();
    logic [255:0] frame;
    slots_sent++;
    if (burst_left > 0) begin
      burst_left--;
      return marker_frame();
    end
    if (marker_count == 0) begin
      marker_count = marker_interval - 1;
      return marker_frame();
    end
    marker_count--;
    if (silent) return idle_frame();

    if (ack_pending && !hold_answer) begin
      ack_pending = 1'b0;
      acks_sent++;
      ack_slot = generated;
      lanes_with_ack = 0;
      return control_frame(CODE_RESTART_ACK, 8'd0);
    end
    if (nak_pending) begin
      nak_pending = 1'b0;
      naks_sent++;
      frame = control_frame(CODE_NAK, nak_sequence);
      if (corrupt_next_nak) begin
        corrupt_next_nak = 1'b0;
        faults_fired++;
        frame[216] = ~frame[216];
      end
      return frame;
    end
    if (replaying) begin
      frame = history[replay_pointer];
      replay_pointer = replay_pointer + 8'd1;
      if (replay_pointer == sent_next) replaying = 1'b0;
      return frame;
    end
    if (due_slot.size() > 0 && due_slot[0] <= generated) begin
      logic [7:0] echo;
      void'(due_slot.pop_front());
      echo = due_echo.pop_front();
      frame = history[echo];
      sent_next = echo + 8'd1;

      // Unused bits [191:160] are ignored by the receiver but form lane 1's beat-1 word,
      // so a marker value placed there must not move that lane's word packing.
      if (frame[63:32] == MARKER_LO) frame = seal({frame[255:192], MARKER_HI, frame[159:0]});
      if (sent_total == marker_response_number) begin
        faults_fired++;
        frame = seal({frame[255:192], MARKER_LO, frame[159:0]});
      end
      if (sent_total == corrupt_response_number) begin
        faults_fired++;
        frame[5] = ~frame[5];
      end
      if (sent_total == lose_response_number) begin
        faults_fired++;
        frame = idle_frame();
      end
      sent_total++;
      responses_sent++;
      return frame;
    end
    if (odd_frame != 8'h00) begin
      frame = '0;
      frame[239:236] = odd_frame[7:4];
      frame[227:224] = odd_frame[3:0];
      odd_frame = 8'h00;
      faults_fired++;
      return seal(frame);
    end
    return idle_frame();
  endfunction

  function automatic void generate_up_to(input longint slot);
    while (generated <= slot) begin
      frames[generated % DEPTH] = next_frame();
      generated++;
    end
  endfunction

  // Each lane walks the frame sequence on its own clock, lane N lane_delay[N] frames late.
  // Words change on the falling edge of the lane clock, away from the rising edge that
  // samples them, which shifts every lane by the same half cycle and keeps the skew.

  for (genvar lane = 0; lane < 4; lane++) begin : lane_tx
    longint      words = 0;
    logic [31:0] word = '0;
    always @(negedge rx_clk[lane]) begin
      longint slot;
      int     logical;
      logic [255:0] frame;
      slot = words / 2 - lane_delay[lane];
      logical = 0;
      for (int l = 0; l < 4; l++) if (lane_order[2*l +: 2] == lane) logical = l;
      if (slot < 0) begin
        word = '0;
      end else begin
        generate_up_to(slot);
        frame = frames[slot % DEPTH];
        word = frame[128*(words % 2) + 32*logical +: 32];
        if (slot == ack_slot && words % 2 == 1) begin
          lanes_with_ack++;
          if (lanes_with_ack == 4) begin
            acks_on_lanes++;
            ack_cycles.push_back(core_cycles);
          end
        end
      end
      words++;
    end
  end

  assign rx_data0 = lane_tx[0].word;
  assign rx_data1 = lane_tx[1].word;
  assign rx_data2 = lane_tx[2].word;
  assign rx_data3 = lane_tx[3].word;

endmodule
