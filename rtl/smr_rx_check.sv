// Receive check. Each frame from the aligner has its in-flight entry read at its own echo in
// cycle 1, and gets its CRC, type and sequence judged in cycle 2. The decision is registered,
// so cycle 3 applies it to the go-back-N state and writes slot 0's response, and cycle 4 writes
// slot 1's. The response timeout and the dead-link flush, which answers every outstanding
// command with UNKNOWN once the disabled link stops answering, share the same state.
module smr_rx_check
  import smr_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  // aligner
  input  logic         rx_early_valid,
  input  logic [7:0]   rx_echo_early,
  input  logic         rx_frame_valid,
  input  logic [255:0] rx_frame,
  input  logic [31:0]  rx_frame_stamp,

  // framer
  input  logic [7:0]   next_seq,
  input  logic         restarting,
  input  logic         restart_outstanding,
  input  logic         frame_tick,
  // The timer sits at zero while nothing is outstanding, which already covers the restart
  // at the first request frame.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         request_sent,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         nak_sent,
  input  logic         replay_start,
  input  logic         marker_sent,

  // aligner state
  input  logic         rx_locked,
  output logic         restart_ack,
  output logic         device_nak_valid,
  output logic [7:0]   device_nak_seq,
  output logic         nak_request,
  output logic [7:0]   nak_seq,
  output logic         timeout_replay,
  output logic [7:0]   expected,
  output logic         credit_return,
  output logic         link_dead,

  // registers
  input  logic         cfg_link_enable,
  input  logic [7:0]   cfg_latency,
  output logic         count_crc_error,
  output logic         count_seq_error,
  output logic         count_timeout,
  output logic         count_nak_received,
  output logic         draining,
  output logic [7:0]   outstanding,

  // in-flight table, address bits and spare bits are not needed here
  output logic         inflight_lookup_valid,
  output logic [7:0]   inflight_lookup_seq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] inflight_lookup_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // response queue
  input  logic [7:0]   resp_free,
  output logic         resp_write_valid,
  output logic [15:0]  resp_write_tag,
  output logic [3:0]   resp_write_status,
  output logic [63:0]  resp_write_data,

  // lane-buffer read cycle of the frame whose slot is written, for the latency assertion
  output logic [1:0]   resp_write_slot,
  output logic [31:0]  resp_write_stamp
);

  // CRC check as one XOR tree per syndrome bit
  function automatic logic [15:0][255:0] syndrome_masks();
    logic [15:0][255:0] masks;
    logic [15:0] base;
    logic [15:0] column;
    base = frame_crc(240'd0);
    for (int i = 0; i < 240; i++) begin
      column = frame_crc(240'd1 << i) ^ base;
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    for (int j = 0; j < 16; j++) begin
      for (int i = 240; i < 256; i++) begin
        masks[j][i] = (i - 240) == j;
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][255:0] SYNDROME_MASK = syndrome_masks();
  localparam logic [15:0] SYNDROME_BASE = frame_crc(240'd0);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_START,
    FLUSH_RUN
  } flush_state_t;

  // go-back-N state
  logic               drop_state;
  logic               restart_answered;
  logic [8:0]         timer;
  logic [1:0]         timeouts_in_row;
  flush_state_t       flush_state;
  logic               flushing;
  logic [7:0]         unanswered;
  logic [7:0]         departure_next_seq;

  // cycle 2 decode
  logic [3:0]         frame_type;
  logic [3:0]         frame_code;
  logic [7:0]         frame_echo;
  logic [15:0]        syndrome;
  logic               crc_good;
  logic               is_response;
  logic               is_control;
  logic               known_control;
  logic               known_frame;
  logic [7:0]         echo_offset;
  logic [7:0]         departure_window;
  logic               echo_outstanding;
  logic               echo_is_expected;
  logic               space_for_two;
  logic               judged;

  // registered decision
  logic               apply_frame;
  logic               accept_valid;
  logic               apply_refuse;
  logic               apply_later;
  logic               apply_unknown;
  logic               slot1_turn;

  // response fields of the frame in cycles 3 and 4
  logic [1:0]         entry_valid;
  logic [1:0][1:0]    entry_op;
  logic [1:0][15:0]   entry_tag;
  logic [1:0][3:0]    slot_status;
  logic [1:0][63:0]   slot_data;
  logic [31:0]        frame_stamp;

  // cycle 3 actions
  logic               frame_nak;
  logic               frame_seq_error;
  logic [8:0]         timeout_limit;
  logic               timer_expired;
  logic               timeout_fire;
  logic               dead_now;
  logic               timer_restart;
  logic [4:0]         unlocked_markers;
  logic               expiry_counts;

  // dead-link flush
  logic [7:0]         flush_seq;
  logic               flush_more;
  logic               flush_lookup;
  logic               flush_read;
  logic               flush_take;
  logic               flush_loaded;
  logic [1:0]         flush_left;
  logic [1:0]         flush_slot;
  logic [1:0]         flush_left_after;
  logic [1:0][15:0]   flush_tag;
  logic               flush_write;
  logic               flush_frame_done;
  logic               slot0_write;
  logic               slot1_write;

  assign flushing = flush_state != FLUSH_IDLE;
  assign unanswered = next_seq - expected;

  // in-flight lookup
  // The flush takes the port from received frames, which a dead link never accepts.
  assign flush_lookup = (flush_state == FLUSH_RUN) & flush_more & ~flush_read;
  assign inflight_lookup_valid = rx_early_valid | flush_lookup;
  assign inflight_lookup_seq = flush_lookup ? flush_seq : rx_echo_early;

  // frame fields
  assign frame_type = rx_frame[239:236];
  assign frame_echo = rx_frame[235:228];
  assign frame_code = rx_frame[227:224];

  // The CRC is linear, so each syndrome bit is the parity of a fixed set of frame bits. This form
  // gives a balanced tree of about eight levels, where the serial form of the function chains.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      syndrome[j] = ^(rx_frame & SYNDROME_MASK[j]) ^ SYNDROME_BASE[j];
    end
  end

  assign crc_good = syndrome == 16'd0;

  // type and code
  assign is_response = frame_type == TYPE_RESPONSE;
  assign is_control = frame_type == TYPE_CONTROL;
  assign known_control = (frame_code == CONTROL_NAK) | (frame_code == CONTROL_RESTART) | (frame_code == CONTROL_RESTART_ACK);
  assign known_frame = (frame_type == TYPE_IDLE) | is_response | (is_control & known_control);

  // next sequence as the frame left the lane buffers
  // A request sent after that cannot have been answered yet, and counting it would turn a
  // duplicate of that sequence into an outstanding echo. The restart answer clears the copy
  // together with next_seq.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      departure_next_seq <= 8'd0;
    end else if (restart_ack) begin
      departure_next_seq <= 8'd0;
    end else if (rx_early_valid) begin
      departure_next_seq <= next_seq;
    end
  end

  // sequence
  assign echo_offset = frame_echo - expected;
  assign departure_window = departure_next_seq - expected;
  assign echo_outstanding = echo_offset < departure_window;
  assign echo_is_expected = echo_offset == 8'd0;

  // Queue space counts this cycle's own write, which resp_free does not show yet.
  assign space_for_two = resp_write_valid ? (resp_free >= 8'd3) : (resp_free >= 8'd2);

  // frames judged after the restart exchange
  assign judged = rx_frame_valid & ~restarting;

  // decision register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      apply_frame <= 1'b0;
      accept_valid <= 1'b0;
      apply_refuse <= 1'b0;
      apply_later <= 1'b0;
      apply_unknown <= 1'b0;
      count_crc_error <= 1'b0;
      count_nak_received <= 1'b0;
      device_nak_valid <= 1'b0;
      restart_ack <= 1'b0;
      restart_answered <= 1'b0;
      slot1_turn <= 1'b0;
    end else begin
      apply_frame <= rx_frame_valid;
      accept_valid <= judged & crc_good & is_response & echo_is_expected & echo_outstanding & space_for_two & ~link_dead;
      apply_refuse <= judged & crc_good & is_response & echo_is_expected & echo_outstanding & ~space_for_two & ~link_dead;
      apply_later <= judged & crc_good & is_response & ~echo_is_expected & echo_outstanding & ~link_dead;
      apply_unknown <= judged & crc_good & ~known_frame;
      count_crc_error <= judged & ~crc_good;
      count_nak_received <= judged & crc_good & is_control & (frame_code == CONTROL_NAK);
      device_nak_valid <= judged & crc_good & is_control & (frame_code == CONTROL_NAK) & ~link_dead;
      restart_ack <= rx_frame_valid & restarting & restart_outstanding & ~restart_answered & ~flushing & crc_good & is_control & (frame_code == CONTROL_RESTART_ACK);
      // A taken answer is remembered only while its restart frame is outstanding. A
      // CTRL.link_enable rise in the cycle the answer is taken starts a new exchange,
      // and its answer must not be refused.
      restart_answered <= restarting & restart_outstanding & (restart_answered | restart_ack);
      slot1_turn <= accept_valid;
    end
  end

  assign credit_return = apply_frame;

  // frame fields kept for cycles 3 and 4
  always_ff @(posedge core_clk) begin
    if (rx_frame_valid) begin
      device_nak_seq <= rx_frame[223:216];
      entry_valid[0] <= inflight_lookup_data[40];
      entry_valid[1] <= inflight_lookup_data[104];
      entry_op[0] <= inflight_lookup_data[39:38];
      entry_op[1] <= inflight_lookup_data[103:102];
      entry_tag[0] <= inflight_lookup_data[37:22];
      entry_tag[1] <= inflight_lookup_data[101:86];
      slot_status[0] <= rx_frame[67:64];
      slot_status[1] <= rx_frame[136:133];
      slot_data[0] <= rx_frame[63:0];
      slot_data[1] <= rx_frame[132:69];
      frame_stamp <= rx_frame_stamp;
    end
  end

  // response timer
  assign timeout_limit = {1'b0, cfg_latency} + 9'd48;
  assign timer_expired = (timer >= timeout_limit) & ~restarting & ~link_dead & (unanswered != 8'd0);

  // An expiry waits for a cycle without a frame decision, so its NAK and count never meet a
  // frame's in the same cycle. Frames are two cycles apart, so the wait is one cycle at most.
  assign timeout_fire = timer_expired & ~apply_frame;
  assign dead_now = timeout_fire & expiry_counts & ~cfg_link_enable & (timeouts_in_row == 2'd3);
  assign timer_restart = accept_valid | nak_sent | replay_start | timeout_fire | restart_ack;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      timer <= 9'd0;
    end else if (timer_restart | restarting | link_dead | (unanswered == 8'd0)) begin
      timer <= 9'd0;
    end else if (frame_tick & (timer < timeout_limit)) begin
      timer <= timer + 9'd1;
    end
  end

  // Lock returns within two marker intervals and about 40 frames of a lane reset's release,
  // and responses cannot arrive before. An expiry therefore counts toward a dead link only
  // with the lanes locked, or once 16 of our markers have left since lock was lost, which is
  // over 15 intervals. A lane reset of up to 12 intervals is ridden out, and a link whose
  // lanes stay unlocked, in reset or not, still dies.
  always_ff @(posedge core_clk) begin
    if (core_rst || rx_locked) begin
      unlocked_markers <= 5'd0;
    end else if (marker_sent && unlocked_markers != 5'd16) begin
      unlocked_markers <= unlocked_markers + 5'd1;
    end
  end

  assign expiry_counts = rx_locked | (unlocked_markers == 5'd16);

  // consecutive timeouts while the link is disabled
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      timeouts_in_row <= 2'd0;
    end else if (cfg_link_enable | accept_valid | restart_ack | dead_now) begin
      timeouts_in_row <= 2'd0;
    end else if (timeout_fire & expiry_counts) begin
      timeouts_in_row <= timeouts_in_row + 2'd1;
    end
  end

  // A refused frame is the expected echo arriving without room, so it asks for a NAK even in
  // the drop state. Otherwise the device would resend it only after a timeout.
  assign frame_nak = ((count_crc_error | apply_unknown | apply_later) & ~drop_state) | apply_refuse;
  assign frame_seq_error = apply_unknown | (apply_later & ~drop_state);

  // NAK, replay, sequence-error and timeout requests
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      nak_request <= 1'b0;
      timeout_replay <= 1'b0;
      count_seq_error <= 1'b0;
      count_timeout <= 1'b0;
    end else begin
      nak_request <= (frame_nak & ~link_dead) | (timeout_fire & ~dead_now);
      timeout_replay <= timeout_fire & ~dead_now;
      count_seq_error <= frame_seq_error;
      count_timeout <= timeout_fire;
    end
    nak_seq <= expected;
  end

  // drop state
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_state <= 1'b0;
    end else if (restart_ack | accept_valid) begin
      drop_state <= 1'b0;
    end else if ((frame_nak & ~link_dead) | (timeout_fire & ~dead_now)) begin
      drop_state <= 1'b1;
    end
  end

  // expected echo
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      expected <= 8'd0;
    end else if (restart_ack) begin
      expected <= 8'd0;
    end else if (accept_valid | flush_frame_done) begin
      expected <= expected + 8'd1;
    end
  end

  // dead link
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_dead <= 1'b0;
    end else if (restart_ack) begin
      link_dead <= 1'b0;
    end else if (dead_now) begin
      link_dead <= 1'b1;
    end
  end

  // dead-link flush
  // A frame judged in the cycle of the dead declaration can still be accepted a cycle later,
  // so the start waits one cycle and begins after that frame. From then on the flush looks
  // up every second cycle and answers one slot a cycle, and a lookup whose data finds the
  // buffer still busy is simply repeated.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (dead_now) begin
            flush_state <= FLUSH_START;
          end
        end
        FLUSH_START: begin
          flush_state <= FLUSH_RUN;
        end
        FLUSH_RUN: begin
          if (unanswered == 8'd0) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_slot = flush_left[0] ? 2'b01 : 2'b10;
  assign flush_write = flush_loaded & (flush_left != 2'b00) & (resp_free != 8'd0);
  assign flush_left_after = flush_left & ~(flush_slot & {2{flush_write}});
  assign flush_frame_done = flush_loaded & (flush_left_after == 2'b00);
  assign flush_take = flush_read & (~flush_loaded | flush_frame_done);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_read <= 1'b0;
      flush_loaded <= 1'b0;
      flush_left <= 2'b00;
    end else begin
      flush_read <= flush_lookup;
      flush_loaded <= flush_take | (flush_loaded & ~flush_frame_done);
      if (flush_take) begin
        flush_left <= {inflight_lookup_data[104], inflight_lookup_data[40]};
      end else begin
        flush_left <= flush_left_after;
      end
    end
  end

  // lookup pointer
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_seq <= 8'd0;
      flush_more <= 1'b0;
    end else if (flush_state == FLUSH_START) begin
      flush_seq <= expected + {7'd0, accept_valid};
      flush_more <= (expected + {7'd0, accept_valid}) != next_seq;
    end else if (flush_take) begin
      flush_seq <= flush_seq + 8'd1;
      flush_more <= (flush_seq + 8'd1) != next_seq;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flush_take) begin
      flush_tag[0] <= inflight_lookup_data[37:22];
      flush_tag[1] <= inflight_lookup_data[101:86];
    end
  end

  // response write
  assign slot0_write = accept_valid & entry_valid[0];
  assign slot1_write = slot1_turn & entry_valid[1];
  assign resp_write_valid = slot0_write | slot1_write | flush_write;
  assign resp_write_slot = {slot1_write, slot0_write};
  assign resp_write_stamp = frame_stamp;

  always_comb begin
    if (accept_valid) begin
      resp_write_tag = entry_tag[0];
      resp_write_status = (entry_op[0] == OP_RESERVED) ? STATUS_RESERVED_OP : slot_status[0];
      resp_write_data = (entry_op[0] == OP_RESERVED) ? 64'd0 : slot_data[0];
    end else if (slot1_turn) begin
      resp_write_tag = entry_tag[1];
      resp_write_status = (entry_op[1] == OP_RESERVED) ? STATUS_RESERVED_OP : slot_status[1];
      resp_write_data = (entry_op[1] == OP_RESERVED) ? 64'd0 : slot_data[1];
    end else begin
      resp_write_tag = flush_left[0] ? flush_tag[0] : flush_tag[1];
      resp_write_status = STATUS_UNKNOWN;
      resp_write_data = 64'd0;
    end
  end

  // status
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      draining <= 1'b0;
      outstanding <= 8'd0;
    end else begin
      draining <= ~cfg_link_enable & (unanswered != 8'd0);
      outstanding <= unanswered;
    end
  end

  // The lookup of every accepted frame was made at its own echo two cycles earlier, never at
  // the expected echo, which the frame ahead may not have advanced yet.
  lookup_at_own_echo: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    accept_valid |-> $past(inflight_lookup_valid, 2) && ($past(inflight_lookup_seq, 2) == $past(frame_echo)));

  accept_after_frame: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    accept_valid |-> $past(rx_frame_valid));

endmodule
