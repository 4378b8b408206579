// The framer decides the contents of each frame slot up to two slots ahead, in the order
// marker, restart frame, NAK, replayed frame, new request frame and idle. The body is
// registered in the decision cycle, and the next stage adds the CRC and the lane-order map
// and holds the frame until the serializer takes it at the slot's second beat. New request
// frames are written to the replay buffer from that stage, so a replay leaves the pins
// exactly as the first copy did.
module smr_framer #(
  parameter int WINDOW = 8
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  scan_en,

  input  logic [WINDOW-1:0]     window_valid,
  input  logic [WINDOW-1:0]     window_differs,
  input  logic [WINDOW*104-1:0] window_entries,
  output logic                  pick_valid,
  output logic [WINDOW-1:0]     pick_second,

  input  logic                  restart_ack,
  input  logic                  device_nak_valid,
  input  logic [7:0]            device_nak_seq,
  input  logic                  nak_request,
  input  logic [7:0]            nak_seq,
  input  logic                  timeout_replay,
  input  logic [7:0]            expected,
  input  logic                  credit_return,
  input  logic                  link_dead,

  input  logic                  cfg_link_enable,
  input  logic [7:0]            cfg_lane_order,
  input  logic [7:0]            cfg_pace_num,
  input  logic [7:0]            cfg_pace_den,
  input  logic [15:0]           cfg_marker_interval,

  output logic [7:0]            next_seq,
  output logic                  restarting,
  output logic                  restart_outstanding,
  output logic                  frame_tick,
  output logic                  request_sent,
  output logic                  nak_sent,
  output logic                  replay_start,
  output logic                  marker_sent,

  output logic                  inflight_write_valid,
  output logic [7:0]            inflight_write_seq,
  output logic [127:0]          inflight_write_data,

  output logic                  link_up,
  output logic                  count_nak_sent,
  output logic                  count_replay,

  output logic                  replay_enable,
  output logic                  replay_write,
  output logic [7:0]            replay_address,
  output logic [255:0]          replay_write_frame,
  input  logic [255:0]          replay_read_frame,

  output logic                  tx_load,
  output logic                  tx_first,
  output logic [255:0]          tx_frame
);

  import smr_pkg::*;

  // body kinds
  localparam logic [1:0] KIND_CRC    = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;

  // pacer
  logic [7:0] pace_accumulator;
  logic [7:0] pace_sum;
  logic [8:0] pace_gap;
  logic [8:0] pace_difference;
  logic       beat_due;
  logic       pace_run;
  logic       take_due;
  logic       beat_second;
  logic       beat;
  logic       frame_take;

  // pipeline registers
  logic         body_valid;
  logic [1:0]   body_kind;
  logic         body_request;
  logic [239:0] body;
  logic [239:0] body_next;
  logic         body_clk;
  logic         frame_valid;
  logic [255:0] frame;
  logic [255:0] frame_next;
  logic [255:0] logical;
  logic [255:0] mapped;
  logic         frame_clk;
  logic         body_advance;
  logic         decide;

  // link state
  logic        link_enable_last;
  logic        restart_begin;
  logic [2:0]  burst_left;
  logic [7:0]  restart_wait;
  logic [15:0] marker_left;
  logic [3:0]  credits;
  logic [7:0]  outstanding;
  logic        window_open;
  logic        nak_held;
  logic        timeout_held;
  logic [7:0]  nak_offset;
  logic [7:0]  nak_held_seq;
  logic [7:0]  outstanding_held;
  logic [7:0]  expected_held;
  logic [15:0] lane_select;
  logic        nak_pending;
  logic [7:0]  nak_pending_seq;
  logic        replaying;
  logic [7:0]  replay_seq;
  logic [7:0]  replay_end;
  logic [7:0]  shadow_left;
  logic        nak_shadowed;

  // decision
  logic       send_marker;
  logic       send_restart;
  logic       send_nak;
  logic       send_replay;
  logic       send_request;
  logic       want_replay;
  logic       want_request;
  logic       stall;
  logic       replay_hit;
  logic       replay_request;
  logic [7:0] replay_from;
  logic       credit_used;

  // pick
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] second_select;
  logic              second_found;
  logic [103:0]      head_entry;
  logic [103:0]      second_entry;
  logic [88:0]       slot0;
  logic [88:0]       slot1;

  // pacer
  // Both the beat and the slot's second beat are flagged a cycle ahead, from a registered
  // num - den, to keep the adders off the decision path. The pacer starts with the first
  // ready frame, and from then on every take refills the frame register before the next
  // first beat, which the assertion below checks.
  assign pace_sum = pace_accumulator + cfg_pace_num;
  assign pace_difference = {1'b0, pace_accumulator} + pace_gap;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pace_accumulator <= 8'd0;
      beat_due <= 1'b0;
      take_due <= 1'b0;
      pace_run <= 1'b0;
      beat_second <= 1'b0;
    end else if (pace_run) begin
      beat_due <= ~pace_difference[8];
      take_due <= ~pace_difference[8] & (beat_second ^ beat);
      if (!pace_difference[8]) begin
        pace_accumulator <= pace_difference[7:0];
      end else begin
        pace_accumulator <= pace_sum;
      end
      if (beat) begin
        beat_second <= ~beat_second;
      end
    end else begin
      pace_run <= frame_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pace_gap <= {1'b0, cfg_pace_num} - {1'b0, cfg_pace_den};
  end

  assign beat = beat_due & (beat_second | frame_valid);
  assign frame_take = take_due;

  frame_ready_at_first_beat: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) (beat_due && !beat_second) |-> frame_valid);

  assign tx_load = beat;
  assign tx_first = ~beat_second;
  assign tx_frame = frame;

  // slot decision
  assign body_advance = body_valid & (~frame_valid | frame_take);
  assign decide = ~body_valid | body_advance;
  assign outstanding = next_seq - expected;

  assign send_marker = (burst_left != 3'd0) | (marker_left == 16'd0);
  assign send_restart = ~send_marker & restarting & ~restart_outstanding;
  assign send_nak = ~send_marker & nak_pending;
  assign want_replay = ~send_marker & ~restarting & ~nak_pending & replaying;
  assign want_request = ~send_marker & ~restarting & ~nak_pending & ~replaying & link_up & cfg_link_enable
                        & link_enable_last & window_valid[0] & window_open & (credits != 4'd0);

  // The window flag is a cycle old. That is safe because a pick never follows a pick and
  // expected only moves forward between restarts.
  always_ff @(posedge core_clk) begin
    window_open <= outstanding != 8'd255;
  end

  // The replay buffer has one port, so a replay read waits a cycle when the body now moving
  // on is a new request frame being written. The frame is still ready in time, because the
  // next take is at least two cycles away.
  assign stall = want_replay & body_advance & body_request;
  assign send_replay = want_replay & ~stall;
  assign send_request = want_request & ~stall;

  // pick
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      eligible[i] = (i != 0) & window_valid[i] & window_differs[i];
    end
  end

  always_comb begin
    second_select = '0;
    second_found = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      if (eligible[i] && !second_found) begin
        second_select[i] = 1'b1;
      end
      second_found = second_found | eligible[i];
    end
  end

  always_comb begin
    second_entry = '0;
    for (int i = 0; i < WINDOW; i++) begin
      second_entry = second_entry | (window_entries[104*i +: 104] & {104{second_select[i]}});
    end
  end

  assign head_entry = window_entries[103:0];
  assign slot0 = {head_entry[103:102] != OP_RESERVED, head_entry[103:102], head_entry[85:0]};
  assign slot1 = second_found ? {second_entry[103:102] != OP_RESERVED, second_entry[103:102], second_entry[85:0]} : 89'd0;

  assign pick_valid = decide & send_request;
  assign pick_second = second_select & {WINDOW{pick_valid}};

  // The queue closes its window a cycle after a pick, so picks must never be adjacent. Two
  // decisions in a row only follow a stalled replay read, and a replay blocks requests.
  picks_apart: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) pick_valid |=> !pick_valid);

  // body
  // The contents ignore the stall, because a stalled decision leaves body_valid low.
  always_comb begin
    body_next = '0;
    if (send_restart) begin
      body_next[239:236] = TYPE_CONTROL;
      body_next[227:224] = CONTROL_RESTART;
    end
    if (send_nak) begin
      body_next[239:236] = TYPE_CONTROL;
      body_next[227:224] = CONTROL_NAK;
      body_next[223:216] = nak_pending_seq;
    end
    if (want_request) begin
      body_next[239:236] = TYPE_REQUEST;
      body_next[235:228] = next_seq;
      body_next[177:89] = slot1;
      body_next[88:0] = slot0;
    end
  end

  smr_clock_gate u_body_gate (
    .clk(core_clk),
    .enable(decide),
    .test_enable(scan_en),
    .gated_clk(body_clk)
  );

  // The in-flight word is loaded with every decision and is read only in the cycle that
  // inflight_write_valid marks, before the next decision can change it.
  always_ff @(posedge body_clk) begin
    body <= body_next;
    inflight_write_seq <= next_seq;
    inflight_write_data <= {23'd0, second_found, second_entry[103:64], 23'd0, 1'b1, head_entry[103:64]};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      body_valid <= 1'b0;
      body_kind <= KIND_CRC;
      body_request <= 1'b0;
    end else if (decide) begin
      body_valid <= ~stall;
      body_kind <= send_marker ? KIND_MARKER : send_replay ? KIND_REPLAY : KIND_CRC;
      body_request <= send_request;
    end
  end

  // frame stage
  assign logical = {frame_crc(body), body};

  // lane-order map, decoded a cycle ahead
  always_ff @(posedge core_clk) begin
    for (int physical = 0; physical < 4; physical++) begin
      for (int logical_lane = 0; logical_lane < 4; logical_lane++) begin
        lane_select[4*physical + logical_lane] <= cfg_lane_order[2*logical_lane +: 2] == 2'(physical);
      end
    end
  end

  always_comb begin
    mapped = '0;
    for (int beat_index = 0; beat_index < 2; beat_index++) begin
      for (int physical = 0; physical < 4; physical++) begin
        for (int logical_lane = 0; logical_lane < 4; logical_lane++) begin
          if (lane_select[4*physical + logical_lane]) begin
            mapped[128*beat_index + 32*physical +: 32] = mapped[128*beat_index + 32*physical +: 32] | logical[128*beat_index + 32*logical_lane +: 32];
          end
        end
      end
    end
  end

  always_comb begin
    case (body_kind)
      KIND_MARKER: frame_next = {{4{MARKER_HI}}, {4{MARKER_LO}}};
      KIND_REPLAY: frame_next = replay_read_frame;
      default:     frame_next = mapped;
    endcase
  end

  smr_clock_gate u_frame_gate (
    .clk(core_clk),
    .enable(body_advance),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= frame_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_valid <= 1'b0;
    end else if (body_advance) begin
      frame_valid <= 1'b1;
    end else if (frame_take) begin
      frame_valid <= 1'b0;
    end
  end

  // replay buffer port
  assign replay_enable = (body_advance & body_request) | (decide & send_replay);
  assign replay_write = body_advance & body_request;
  assign replay_address = replay_write ? body[235:228] : replay_seq;
  assign replay_write_frame = mapped;

  // replay requests
  // NAKs and timeouts are registered with their offsets from expected and handled a cycle
  // later, to keep the subtractors off the replay pointer.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      nak_held <= 1'b0;
      timeout_held <= 1'b0;
    end else begin
      nak_held <= device_nak_valid;
      timeout_held <= timeout_replay;
    end
    nak_offset <= device_nak_seq - expected;
    nak_held_seq <= device_nak_seq;
    nak_shadowed <= (shadow_left != 8'd0) & (device_nak_seq == replay_end);
    outstanding_held <= outstanding;
    expected_held <= expected;
  end

  // The first copy of a replay that the device already holds makes it NAK the first frame
  // sent after the copies, which reaches it in order behind them. Such a NAK is ignored for
  // 255 slots after the replay starts, longer than any round trip, or every replay would
  // provoke the next.
  assign replay_hit = nak_offset < outstanding_held;
  assign replay_request = ~restarting & ~link_dead & ((timeout_held & (outstanding_held != 8'd0)) | (nak_held & replay_hit & ~nak_shadowed));
  assign replay_from = timeout_held ? expected_held : nak_held_seq;

  // link state
  // A new request is held back in the cycle of the enable edge, because restarting only
  // rises a cycle later and the restart would drop a frame decided now. With frames still
  // outstanding, the edge does not restart the link, so their responses can be matched.
  // After a dead-link flush nothing is outstanding and the restart always runs.
  assign restart_begin = cfg_link_enable & ~link_enable_last & (link_dead | (outstanding == 8'd0));
  assign credit_used = decide & send_request;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_enable_last <= 1'b1;
      restarting <= 1'b1;
      link_up <= 1'b0;
      burst_left <= 3'd4;
      restart_outstanding <= 1'b0;
      restart_wait <= 8'd0;
      marker_left <= 16'd0;
      credits <= 4'd8;
      next_seq <= 8'd0;
      nak_pending <= 1'b0;
      nak_pending_seq <= 8'd0;
      replaying <= 1'b0;
      replay_seq <= 8'd0;
      replay_end <= 8'd0;
      shadow_left <= 8'd0;
      marker_sent <= 1'b0;
      inflight_write_valid <= 1'b0;
      request_sent <= 1'b0;
      nak_sent <= 1'b0;
      replay_start <= 1'b0;
      frame_tick <= 1'b0;
    end else begin
      link_enable_last <= cfg_link_enable;
      inflight_write_valid <= pick_valid;
      request_sent <= pick_valid;
      nak_sent <= decide & send_nak;
      replay_start <= replay_request;
      marker_sent <= decide & ~stall & send_marker;
      frame_tick <= frame_take;

      // credits, saturating at 8
      if (credit_return && !credit_used && credits != 4'd8) begin
        credits <= credits + 4'd1;
      end
      if (credit_used && !credit_return) begin
        credits <= credits - 4'd1;
      end

      // slot counters
      if (decide && !stall) begin
        if (send_marker) begin
          marker_left <= cfg_marker_interval - 16'd1;
          if (burst_left != 3'd0) begin
            burst_left <= burst_left - 3'd1;
          end
        end else begin
          marker_left <= marker_left - 16'd1;
        end
      end

      // restart timeout
      // Only one restart frame is outstanding at a time. Another goes out once 256 slots
      // have passed without an answer, which is longer than any round trip. Two outstanding
      // restarts let an answer to the older one end a later exchange.
      if (decide && !stall) begin
        if (send_restart) begin
          restart_outstanding <= 1'b1;
          restart_wait <= 8'd255;
        end else if (restart_outstanding && restart_wait == 8'd0) begin
          restart_outstanding <= 1'b0;
        end else if (restart_outstanding) begin
          restart_wait <= restart_wait - 8'd1;
        end
      end

      // sequence
      if (decide && send_request) begin
        next_seq <= next_seq + 8'd1;
      end

      // NAK frames
      if (decide && send_nak) begin
        nak_pending <= 1'b0;
      end
      if (nak_request && !restarting) begin
        nak_pending <= 1'b1;
        nak_pending_seq <= nak_seq;
      end

      // replay
      if (decide && send_replay) begin
        replay_seq <= replay_seq + 8'd1;
        if (replay_seq + 8'd1 == next_seq) begin
          replaying <= 1'b0;
        end
      end
      if (replay_request) begin
        replaying <= 1'b1;
        replay_seq <= replay_from;
      end

      // replay shadow
      if (replay_request) begin
        replay_end <= next_seq + {7'd0, pick_valid};
        shadow_left <= 8'd255;
      end else if (decide && !stall && shadow_left != 8'd0) begin
        shadow_left <= shadow_left - 8'd1;
      end
      if (link_dead) begin
        replaying <= 1'b0;
      end

      // restart exchange
      if (restarting && restart_ack) begin
        restarting <= 1'b0;
        restart_outstanding <= 1'b0;
        link_up <= 1'b1;
        next_seq <= 8'd0;
        credits <= 4'd8;
        replaying <= 1'b0;
        nak_pending <= 1'b0;
        shadow_left <= 8'd0;
      end
      if (restart_begin) begin
        restarting <= 1'b1;
        link_up <= 1'b0;
        burst_left <= 3'd4;
        replaying <= 1'b0;
        nak_pending <= 1'b0;
      end
    end
  end

  assign count_nak_sent = nak_sent;
  assign count_replay = replay_start;

endmodule
