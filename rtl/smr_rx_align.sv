// Receive deskew over the four lane buffers. A search restarts every read side
// at its synchronized write pointer and pops each lane alone until it holds a
// marker; when all four hold one, the lanes are popped together and lock is
// confirmed at the next marker on all four. Once locked, every four-lane pop
// that is not a marker goes out as a frame in logical lane order.
module smr_rx_align (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic [7:0]   cfg_lane_order,
  input  logic [15:0]  cfg_marker_interval,
  input  logic [255:0] lane_data,
  input  logic [3:0]   lane_marker,
  input  logic [3:0]   lane_available,
  input  logic [27:0]  lane_level,
  input  logic [3:0]   lane_overflow_event,
  input  logic [3:0]   lane_reset_flag,
  input  logic [31:0]  core_cycle,
  output logic [3:0]   lane_pop,
  output logic         lane_restart,
  output logic         align_search,
  output logic         rx_early_valid,
  output logic [7:0]   rx_echo_early,
  output logic         rx_frame_valid,
  output logic [255:0] rx_frame,
  output logic [31:0]  rx_frame_stamp,
  output logic         rx_locked,
  output logic         align_loss,
  output logic [3:0]   lane_overflow,
  output logic [3:0]   lane_in_reset
);
  // Words a lane may wait at its marker for the others: 32 words of skew and
  // 8 for the synchronizers and the search pipeline.
  localparam logic [6:0] SEARCH_WINDOW = 7'd40;

  // Cycles between raising align_search and the first restart. The lanes must
  // see the search flag, and turn their full check off, before a read pointer
  // jumps, because a jump changes several bits of the Gray bus at once.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    SEARCH,
    ALIGNED,
    LOCKED
  } align_state_t;

  align_state_t state;
  logic [2:0]   search_age;
  logic         settled;
  logic         restart_pending;
  logic [3:0]   holding;
  logic [3:0]   search_popped;
  logic [3:0]   search_pop;
  logic [3:0]   found;
  logic [3:0]   window_over;
  logic         window_expired;
  logic         group_pop;
  logic         group_popped;
  logic [31:0]  popped_stamp;
  logic         marker_group;
  logic         marker_partial;
  logic         frame_done;
  logic [17:0]  frame_count;
  logic [17:0]  marker_limit;
  logic         marker_overdue;
  logic         any_reset;
  logic         any_overflow;
  logic         lane_fault;
  logic [63:0]  logical_word [4];
  logic [255:0] frame_next;
  logic         frame_load;
  logic         frame_clk;

  // lane events
  assign any_reset = |lane_reset_flag;
  assign any_overflow = |lane_overflow_event;
  assign lane_fault = any_reset || any_overflow;
  assign lane_overflow = lane_overflow_event;
  assign lane_in_reset = lane_reset_flag;

  // search settling
  assign settled = (search_age == SETTLE_CYCLES);

  always_ff @(posedge core_clk) begin
    if (core_rst || !align_search) begin
      search_age <= '0;
    end else if (!settled) begin
      search_age <= search_age + 3'd1;
    end
  end

  // While a lane is in reset, every read side follows its write pointer.
  assign lane_restart = (state == SEARCH) && settled && (restart_pending || any_reset);

  // single-lane search pops
  for (genvar n = 0; n < 4; n++) begin : g_search
    assign search_pop[n] = (state == SEARCH) && !restart_pending && !any_reset && !holding[n] && !search_popped[n] && lane_available[n];
    assign found[n] = search_popped[n] && lane_marker[n];
    assign window_over[n] = holding[n] && (lane_level[7*n+:7] >= SEARCH_WINDOW);
  end

  // Once one lane has waited a full window, every lane lets its marker go and
  // the search restarts. A restart rather than a plain release drops the words
  // queued behind the held markers, which would otherwise take longer to drain
  // than a short marker interval.
  assign window_expired = |window_over && !(&holding);

  // four-lane pops, at most one every two cycles
  assign group_pop = (state != SEARCH) && (&lane_available) && !group_popped && !lane_fault;
  assign lane_pop = search_pop | {4{group_pop}};

  // popped words
  assign marker_group = &lane_marker;
  assign marker_partial = group_popped && |lane_marker && !marker_group;
  assign frame_done = group_popped && !marker_group;
  assign marker_limit = {1'b0, cfg_marker_interval, 1'b0} + 18'd64;
  assign marker_overdue = frame_done && (frame_count == marker_limit);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      search_popped <= '0;
      group_popped <= 1'b0;
    end else begin
      search_popped <= search_pop;
      group_popped <= group_pop;
    end
  end

  // The core cycle of each four-lane read travels with the frame for the response latency
  // assertion. Nothing in the logic reads it, so synthesis removes it.
  always_ff @(posedge core_clk) begin
    if (group_pop) begin
      popped_stamp <= core_cycle;
    end
  end

  // search and lock
  always_ff @(posedge core_clk) begin
    align_loss <= 1'b0;
    if (core_rst) begin
      state <= SEARCH;
      restart_pending <= 1'b1;
      holding <= '0;
      frame_count <= '0;
    end else begin
      case (state)
        SEARCH: begin
          if (lane_restart) begin
            restart_pending <= 1'b0;
            holding <= '0;
          end else begin
            holding <= holding | found;
          end
          if (any_overflow || window_expired) begin
            restart_pending <= 1'b1;
          end else if (&holding && !restart_pending && !any_reset) begin
            state <= ALIGNED;
            frame_count <= '0;
          end
        end

        ALIGNED: begin
          if (lane_fault || marker_partial || marker_overdue) begin
            state <= SEARCH;
            restart_pending <= 1'b1;
          end else if (group_popped && marker_group) begin
            state <= LOCKED;
            frame_count <= '0;
          end else if (frame_done) begin
            frame_count <= frame_count + 18'd1;
          end
        end

        default: begin
          if (lane_fault || marker_overdue) begin
            state <= SEARCH;
            restart_pending <= 1'b1;
            align_loss <= 1'b1;
          end else if (group_popped && marker_group) begin
            frame_count <= '0;
          end else if (frame_done) begin
            frame_count <= frame_count + 18'd1;
          end
        end
      endcase
    end
  end

  // The search flag is a flop because it crosses into every lane clock.
  always_ff @(posedge core_clk) begin
    align_search <= core_rst || (state != LOCKED);
  end

  assign rx_locked = (state == LOCKED);

  // lane-order map
  for (genvar l = 0; l < 4; l++) begin : g_map
    assign logical_word[l] = lane_data[64*cfg_lane_order[2*l+:2]+:64];
    assign frame_next[32*l+:32] = logical_word[l][31:0];
    assign frame_next[128+32*l+:32] = logical_word[l][63:32];
  end

  // early echo for the in-flight lookup
  assign rx_early_valid = group_popped && (state == LOCKED) && !marker_group;
  assign rx_echo_early = frame_next[235:228];

  // frame register
  assign frame_load = group_popped && (state == LOCKED);

  smr_clock_gate u_frame_gate (
    .clk(core_clk),
    .enable(frame_load),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    rx_frame <= frame_next;
    rx_frame_stamp <= popped_stamp;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rx_frame_valid <= 1'b0;
    end else begin
      rx_frame_valid <= rx_early_valid;
    end
  end
endmodule
