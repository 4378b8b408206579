// SMR serial memory requester: request queue and framer, four-lane transmit, deskewed
// four-lane receive with CRC and sequence check, response queue and the register ring.
// The block is flat; this module only wires the units and holds the response-latency check.
module smr #(
  parameter int WINDOW = 16
) (
  input  logic         core_clk,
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

  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,

  input  logic         ring_clk,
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

  // resets
  logic       core_rst;
  logic [3:0] rx_rst;
  logic       ring_rst;
  logic       core_port_rst;
  logic       ring_port_rst;

  // lanes to aligner
  logic [255:0] lane_data;
  logic [3:0]   lane_marker;
  logic [3:0]   lane_available;
  logic [27:0]  lane_level;
  logic [3:0]   lane_overflow_event;
  logic [3:0]   lane_reset_flag;
  logic [3:0]   lane_pop;
  logic         lane_restart;
  logic         align_search;

  // aligner to receive check
  logic         rx_early_valid;
  logic [7:0]   rx_echo_early;
  logic         rx_frame_valid;
  logic [255:0] rx_frame;
  logic [31:0]  rx_frame_stamp;
  logic [31:0]  core_cycle;
  logic         rx_locked;
  logic         align_loss;
  logic [3:0]   lane_overflow;
  logic [3:0]   lane_in_reset;

  // receive check and framer
  logic         restart_ack;
  logic         device_nak_valid;
  logic [7:0]   device_nak_seq;
  logic         nak_request;
  logic [7:0]   nak_seq;
  logic         timeout_replay;
  logic [7:0]   expected;
  logic         credit_return;
  logic         link_dead;
  logic [7:0]   next_seq;
  logic         restarting;
  logic         restart_outstanding;
  logic         frame_tick;
  logic         request_sent;
  logic         nak_sent;
  logic         replay_start;
  logic         marker_sent;

  // in-flight table
  logic         inflight_lookup_valid;
  logic [7:0]   inflight_lookup_seq;
  logic [127:0] inflight_lookup_data;
  logic         inflight_write_valid;
  logic [7:0]   inflight_write_seq;
  logic [127:0] inflight_write_data;

  // request window
  logic [WINDOW-1:0]     window_valid;
  logic [WINDOW-1:0]     window_differs;
  logic [WINDOW*104-1:0] window_entries;
  logic                  pick_valid;
  logic [WINDOW-1:0]     pick_second;

  // replay buffer and transmit
  logic         replay_enable;
  logic         replay_write;
  logic [7:0]   replay_address;
  logic [255:0] replay_write_frame;
  logic [255:0] replay_read_frame;
  logic         tx_load;
  logic         tx_first;
  logic [255:0] tx_frame;

  // response queue
  logic         resp_write_valid;
  logic [15:0]  resp_write_tag;
  logic [3:0]   resp_write_status;
  logic [63:0]  resp_write_data;
  logic [1:0]   resp_write_slot;
  logic [31:0]  resp_write_stamp;
  logic [7:0]   resp_free;
  logic         resp_empty;

  // registers and status
  logic         cfg_link_enable;
  logic [7:0]   cfg_latency;
  logic [7:0]   cfg_lane_order;
  logic [7:0]   cfg_pace_num;
  logic [7:0]   cfg_pace_den;
  logic [15:0]  cfg_marker_interval;
  logic         link_up;
  logic         draining;
  logic [7:0]   outstanding;
  logic         count_crc_error;
  logic         count_seq_error;
  logic         count_timeout;
  logic         count_nak_sent;
  logic         count_nak_received;
  logic         count_replay;

  // ring handshake
  logic         access_toggle;
  logic [7:0]   access_address;
  logic         access_write;
  logic [15:0]  access_write_data;
  logic         ring_in_reset;
  logic         access_ack_toggle;
  logic [31:0]  access_read_data;
  logic [1:0]   access_status;
  logic         core_in_reset;

  // Scan chains are stitched after placement and drive these outputs there.
  assign scan_out = '0;

  smr_reset_sync u_rst (
    .core_clk(core_clk),
    .rx_clk({rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_rst(core_rst),
    .rx_rst(rx_rst),
    .ring_rst(ring_rst),
    .core_port_rst(core_port_rst),
    .ring_port_rst(ring_port_rst)
  );

  smr_lane u_lane0 (
    .rx_clk(rx_clk0),
    .rx_rst(rx_rst[0]),
    .rx_data(rx_data0),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .align_search(align_search),
    .read_restart(lane_restart),
    .read_pop(lane_pop[0]),
    .read_data(lane_data[63:0]),
    .read_marker(lane_marker[0]),
    .read_available(lane_available[0]),
    .read_level(lane_level[6:0]),
    .overflow_event(lane_overflow_event[0]),
    .in_reset(lane_reset_flag[0])
  );

  smr_lane u_lane1 (
    .rx_clk(rx_clk1),
    .rx_rst(rx_rst[1]),
    .rx_data(rx_data1),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .align_search(align_search),
    .read_restart(lane_restart),
    .read_pop(lane_pop[1]),
    .read_data(lane_data[127:64]),
    .read_marker(lane_marker[1]),
    .read_available(lane_available[1]),
    .read_level(lane_level[13:7]),
    .overflow_event(lane_overflow_event[1]),
    .in_reset(lane_reset_flag[1])
  );

  smr_lane u_lane2 (
    .rx_clk(rx_clk2),
    .rx_rst(rx_rst[2]),
    .rx_data(rx_data2),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .align_search(align_search),
    .read_restart(lane_restart),
    .read_pop(lane_pop[2]),
    .read_data(lane_data[191:128]),
    .read_marker(lane_marker[2]),
    .read_available(lane_available[2]),
    .read_level(lane_level[20:14]),
    .overflow_event(lane_overflow_event[2]),
    .in_reset(lane_reset_flag[2])
  );

  smr_lane u_lane3 (
    .rx_clk(rx_clk3),
    .rx_rst(rx_rst[3]),
    .rx_data(rx_data3),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .align_search(align_search),
    .read_restart(lane_restart),
    .read_pop(lane_pop[3]),
    .read_data(lane_data[255:192]),
    .read_marker(lane_marker[3]),
    .read_available(lane_available[3]),
    .read_level(lane_level[27:21]),
    .overflow_event(lane_overflow_event[3]),
    .in_reset(lane_reset_flag[3])
  );

  smr_rx_align u_align (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .cfg_lane_order(cfg_lane_order),
    .cfg_marker_interval(cfg_marker_interval),
    .lane_data(lane_data),
    .lane_marker(lane_marker),
    .lane_available(lane_available),
    .lane_level(lane_level),
    .lane_overflow_event(lane_overflow_event),
    .lane_reset_flag(lane_reset_flag),
    .core_cycle(core_cycle),
    .lane_pop(lane_pop),
    .lane_restart(lane_restart),
    .align_search(align_search),
    .rx_early_valid(rx_early_valid),
    .rx_echo_early(rx_echo_early),
    .rx_frame_valid(rx_frame_valid),
    .rx_frame(rx_frame),
    .rx_frame_stamp(rx_frame_stamp),
    .rx_locked(rx_locked),
    .align_loss(align_loss),
    .lane_overflow(lane_overflow),
    .lane_in_reset(lane_in_reset)
  );

  smr_rx_check u_rxchk (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_early_valid(rx_early_valid),
    .rx_echo_early(rx_echo_early),
    .rx_frame_valid(rx_frame_valid),
    .rx_frame(rx_frame),
    .rx_frame_stamp(rx_frame_stamp),
    .next_seq(next_seq),
    .restarting(restarting),
    .restart_outstanding(restart_outstanding),
    .frame_tick(frame_tick),
    .request_sent(request_sent),
    .nak_sent(nak_sent),
    .replay_start(replay_start),
    .marker_sent(marker_sent),
    .rx_locked(rx_locked),
    .restart_ack(restart_ack),
    .device_nak_valid(device_nak_valid),
    .device_nak_seq(device_nak_seq),
    .nak_request(nak_request),
    .nak_seq(nak_seq),
    .timeout_replay(timeout_replay),
    .expected(expected),
    .credit_return(credit_return),
    .link_dead(link_dead),
    .cfg_link_enable(cfg_link_enable),
    .cfg_latency(cfg_latency),
    .count_crc_error(count_crc_error),
    .count_seq_error(count_seq_error),
    .count_timeout(count_timeout),
    .count_nak_received(count_nak_received),
    .draining(draining),
    .outstanding(outstanding),
    .inflight_lookup_valid(inflight_lookup_valid),
    .inflight_lookup_seq(inflight_lookup_seq),
    .inflight_lookup_data(inflight_lookup_data),
    .resp_free(resp_free),
    .resp_write_valid(resp_write_valid),
    .resp_write_tag(resp_write_tag),
    .resp_write_status(resp_write_status),
    .resp_write_data(resp_write_data),
    .resp_write_slot(resp_write_slot),
    .resp_write_stamp(resp_write_stamp)
  );

  smr_inflight u_inflight (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .lookup_valid(inflight_lookup_valid),
    .lookup_seq(inflight_lookup_seq),
    .write_valid(inflight_write_valid),
    .write_seq(inflight_write_seq),
    .write_data(inflight_write_data),
    .lookup_data(inflight_lookup_data)
  );

  smr_req_queue #(
    .WINDOW(WINDOW)
  ) u_reqq (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_addr(req_addr),
    .req_data(req_data),
    .window_valid(window_valid),
    .window_differs(window_differs),
    .window_entries(window_entries),
    .pick_valid(pick_valid),
    .pick_second(pick_second)
  );

  smr_framer #(
    .WINDOW(WINDOW)
  ) u_framer (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .window_valid(window_valid),
    .window_differs(window_differs),
    .window_entries(window_entries),
    .pick_valid(pick_valid),
    .pick_second(pick_second),
    .restart_ack(restart_ack),
    .device_nak_valid(device_nak_valid),
    .device_nak_seq(device_nak_seq),
    .nak_request(nak_request),
    .nak_seq(nak_seq),
    .timeout_replay(timeout_replay),
    .expected(expected),
    .credit_return(credit_return),
    .link_dead(link_dead),
    .cfg_link_enable(cfg_link_enable),
    .cfg_lane_order(cfg_lane_order),
    .cfg_pace_num(cfg_pace_num),
    .cfg_pace_den(cfg_pace_den),
    .cfg_marker_interval(cfg_marker_interval),
    .next_seq(next_seq),
    .restarting(restarting),
    .restart_outstanding(restart_outstanding),
    .frame_tick(frame_tick),
    .request_sent(request_sent),
    .nak_sent(nak_sent),
    .replay_start(replay_start),
    .marker_sent(marker_sent),
    .inflight_write_valid(inflight_write_valid),
    .inflight_write_seq(inflight_write_seq),
    .inflight_write_data(inflight_write_data),
    .link_up(link_up),
    .count_nak_sent(count_nak_sent),
    .count_replay(count_replay),
    .replay_enable(replay_enable),
    .replay_write(replay_write),
    .replay_address(replay_address),
    .replay_write_frame(replay_write_frame),
    .replay_read_frame(replay_read_frame),
    .tx_load(tx_load),
    .tx_first(tx_first),
    .tx_frame(tx_frame)
  );

  smr_replay u_replay (
    .core_clk(core_clk),
    .replay_enable(replay_enable),
    .replay_write(replay_write),
    .replay_address(replay_address),
    .replay_write_frame(replay_write_frame),
    .replay_read_frame(replay_read_frame)
  );

  smr_tx u_tx (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .tx_load(tx_load),
    .tx_first(tx_first),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .tx_valid(tx_valid)
  );

  smr_resp_queue u_respq (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .resp_write_valid(resp_write_valid),
    .resp_write_tag(resp_write_tag),
    .resp_write_status(resp_write_status),
    .resp_write_data(resp_write_data),
    .resp_free(resp_free),
    .resp_empty(resp_empty),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_tag(resp_tag),
    .resp_status(resp_status),
    .resp_data(resp_data)
  );

  smr_regs u_regs (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_locked(rx_locked),
    .align_loss(align_loss),
    .lane_overflow(lane_overflow),
    .lane_in_reset(lane_in_reset),
    .link_up(link_up),
    .restarting(restarting),
    .draining(draining),
    .link_dead(link_dead),
    .outstanding(outstanding),
    .count_crc_error(count_crc_error),
    .count_seq_error(count_seq_error),
    .count_timeout(count_timeout),
    .count_nak_sent(count_nak_sent),
    .count_nak_received(count_nak_received),
    .count_replay(count_replay),
    .cfg_link_enable(cfg_link_enable),
    .cfg_latency(cfg_latency),
    .cfg_lane_order(cfg_lane_order),
    .cfg_pace_num(cfg_pace_num),
    .cfg_pace_den(cfg_pace_den),
    .cfg_marker_interval(cfg_marker_interval),
    .access_toggle(access_toggle),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .ring_in_reset(ring_in_reset),
    .access_ack_toggle(access_ack_toggle),
    .access_read_data(access_read_data),
    .access_status(access_status),
    .core_in_reset(core_in_reset)
  );

  smr_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .port_rst(ring_port_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_toggle(access_toggle),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .ring_in_reset(ring_in_reset),
    .access_ack_toggle(access_ack_toggle),
    .access_read_data(access_read_data),
    .access_status(access_status),
    .core_in_reset(core_in_reset)
  );

  // response latency bound
  // Every frame carries the core cycle of its lane-buffer read (cycle 0) through each receive
  // stage into the response queue write, so a stage added anywhere on that path shows in the
  // count. With the response queue empty, slot 0 must be on the port by cycle 7, and slot 1 by
  // cycle 7 too when the processor took slot 0 at once. Nothing in the logic reads these
  // registers, so synthesis removes them.
  logic [31:0] slot0_stamp;
  logic [31:0] slot0_cycle;
  logic        slot0_pending;
  logic        slot0_arrives;
  logic [31:0] slot1_stamp;
  logic [31:0] slot1_cycle;
  logic        slot1_pending;
  logic        slot1_behind;
  logic        slot1_arrives;
  logic        slot1_start;
  logic        slot1_start_behind;
  logic [31:0] slot0_latest;
  logic [31:0] slot0_results;
  logic [31:0] slot1_latest;
  logic [31:0] slot1_results;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_cycle <= '0;
    end else begin
      core_cycle <= core_cycle + 32'd1;
    end
  end

  assign slot0_cycle = core_cycle - slot0_stamp;
  assign slot1_cycle = core_cycle - slot1_stamp;
  assign slot0_arrives = slot0_pending && resp_valid;
  assign slot1_arrives = slot1_pending && !slot1_behind && resp_valid;

  // slot 0 written into an empty queue
  always_ff @(posedge core_clk) begin
    if (core_rst || core_port_rst) begin
      slot0_pending <= 1'b0;
    end else if (resp_write_slot[0] && resp_empty) begin
      slot0_pending <= 1'b1;
      slot0_stamp <= resp_write_stamp;
    end else if (slot0_arrives) begin
      slot0_pending <= 1'b0;
    end
  end

  // Slot 1 is checked when it finds the queue empty, or holding only its own slot 0, which went
  // into an empty queue and is taken in its first cycle on the port. Slot 0 is recognized by its
  // stamp, so the check still holds if a stage is added between the two writes.
  assign slot1_start = resp_write_slot[1] &&
    (resp_empty || (slot0_pending && slot0_stamp == resp_write_stamp && (!resp_valid || resp_ready)));
  assign slot1_start_behind = !resp_empty && !resp_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst || core_port_rst) begin
      slot1_pending <= 1'b0;
      slot1_behind <= 1'b0;
    end else if (slot1_start) begin
      slot1_pending <= 1'b1;
      slot1_behind <= slot1_start_behind;
      slot1_stamp <= resp_write_stamp;
    end else if (slot1_pending && resp_valid) begin
      slot1_pending <= slot1_behind && resp_ready;
      slot1_behind <= 1'b0;
    end
  end

  // figures since the last core reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot0_latest <= '0;
      slot0_results <= '0;
      slot1_latest <= '0;
      slot1_results <= '0;
    end else begin
      if (slot0_arrives) begin
        slot0_results <= slot0_results + 32'd1;
        slot0_latest <= (slot0_cycle > slot0_latest) ? slot0_cycle : slot0_latest;
      end
      if (slot1_arrives) begin
        slot1_results <= slot1_results + 32'd1;
        slot1_latest <= (slot1_cycle > slot1_latest) ? slot1_cycle : slot1_latest;
      end
    end
  end

  // A result may arrive in cycle 7, so a slot still missing from the port in that cycle is late.
  always_ff @(posedge core_clk) begin
    if (!core_rst && slot0_pending) begin
      assert (slot0_arrives ? slot0_cycle <= 32'd7 : slot0_cycle < 32'd7)
        else $error("response slot 0 later than 7 cycles after its lane-buffer read (cycle %0d)", slot0_cycle);
    end
    if (!core_rst && slot1_pending) begin
      assert (slot1_arrives ? slot1_cycle <= 32'd7 : slot1_cycle < 32'd7)
        else $error("response slot 1 later than 7 cycles after its lane-buffer read (cycle %0d)", slot1_cycle);
    end
  end

  // The figures are printed as the pass or fail action of a final check on them.
  final begin
    latency_figures: assert (slot0_latest <= 32'd7 && slot1_latest <= 32'd7)
      $display("- response latency: slot 0 max cycle %0d in %0d results, slot 1 max cycle %0d in %0d results",
               slot0_latest, slot0_results, slot1_latest, slot1_results);
    else
      $error("response latency: slot 0 max cycle %0d in %0d results, slot 1 max cycle %0d in %0d results",
             slot0_latest, slot0_results, slot1_latest, slot1_results);
  end

endmodule
