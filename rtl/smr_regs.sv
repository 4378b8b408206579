// Control and status registers, and the core side of the ring access handshake.
// A change of the ring's access toggle, once synchronized, captures the held
// address and data, and the access runs in the next cycle. The acknowledge toggle
// changes in the same edge as the read data and status, which stay held until the
// next access. A mismatch of the toggles is always resolved, so no access is left
// half done, but no register changes while either domain is in reset.
module smr_regs (
  input  logic        core_clk,
  input  logic        core_rst,

  // status and events
  input  logic        rx_locked,
  input  logic        align_loss,
  input  logic [3:0]  lane_overflow,
  input  logic [3:0]  lane_in_reset,
  input  logic        link_up,
  input  logic        restarting,
  input  logic        draining,
  input  logic        link_dead,
  input  logic [7:0]  outstanding,
  input  logic        count_crc_error,
  input  logic        count_seq_error,
  input  logic        count_timeout,
  input  logic        count_nak_sent,
  input  logic        count_nak_received,
  input  logic        count_replay,

  // configuration
  output logic        cfg_link_enable,
  output logic [7:0]  cfg_latency,
  output logic [7:0]  cfg_lane_order,
  output logic [7:0]  cfg_pace_num,
  output logic [7:0]  cfg_pace_den,
  output logic [15:0] cfg_marker_interval,

  // ring access, from ring_clk
  input  logic        access_toggle,
  input  logic [7:0]  access_address,
  input  logic        access_write,
  input  logic [15:0] access_write_data,
  input  logic        ring_in_reset,

  // ring access, to ring_clk
  output logic        access_ack_toggle,
  output logic [31:0] access_read_data,
  output logic [1:0]  access_status,
  output logic        core_in_reset
);
  // ring status codes
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_CORE_IN_RESET = 2'd1;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] RING_REFUSED = 2'd3;

  // register addresses
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_LATENCY = 8'h01;
  localparam logic [7:0] ADDRESS_LANE_ORDER = 8'h02;
  localparam logic [7:0] ADDRESS_PACE = 8'h03;
  localparam logic [7:0] ADDRESS_MARKER_INTERVAL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;

  // counters, in address order but for the response timeouts at 0x17, which were added
  // last so that the others kept their register names
  localparam int COUNTERS = 12;
  localparam logic [7:0] COUNTER_ADDRESS [COUNTERS] = '{
    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h17
  };

  logic request_seen;
  logic ring_reset_seen;
  logic request_pending;
  logic access_valid;
  logic access_now;
  logic capture;

  logic [7:0]  held_address;
  logic        held_write;
  logic [15:0] held_data;

  logic [31:0] read_value;
  logic [31:0] status_word;
  logic        mapped;
  logic        read_only;
  logic        guarded;
  logic        value_valid;
  logic        locked;
  logic        refused;
  logic        register_write;
  logic        locked_write;
  logic [3:0]  lanes_used;

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_count;
  logic [15:0]         counter [COUNTERS];
  logic                counters_hold;

  // handshake synchronizers
  smr_sync #(
    .WIDTH(2)
  ) u_access_sync (
    .clk(core_clk),
    .d({access_toggle, ring_in_reset}),
    .q({request_seen, ring_reset_seen})
  );

  always_ff @(posedge core_clk) begin
    core_in_reset <= core_rst;
  end

  assign request_pending = request_seen != access_ack_toggle;
  assign capture = request_pending && !access_valid && !core_rst && !ring_reset_seen;
  assign access_now = access_valid && !core_rst && !ring_reset_seen;

  // handshake
  // While either side is in reset the toggle follows the ring's toggle without an
  // access, so both settle to the same value before the ring can start a new one.
  // This side never moves its toggle away from the ring's, because a change made
  // late in a reset could be taken as a request once both resets have ended.
  always_ff @(posedge core_clk) begin
    if (core_rst || ring_reset_seen) begin
      access_valid <= 1'b0;
      access_ack_toggle <= request_seen;
    end else if (access_valid) begin
      access_valid <= 1'b0;
      access_ack_toggle <= !access_ack_toggle;
    end else if (request_pending) begin
      access_valid <= 1'b1;
    end
  end

  // held access, captured after the toggle is seen
  always_ff @(posedge core_clk) begin
    if (capture) begin
      held_address <= access_address;
      held_write <= access_write;
      held_data <= access_write_data;
    end
  end

  // decode
  assign status_word = {8'd0, outstanding, 4'd0, lane_in_reset, 3'd0, link_dead, draining, restarting, rx_locked, link_up};
  assign lanes_used = (4'd1 << held_data[1:0]) | (4'd1 << held_data[3:2]) | (4'd1 << held_data[5:4]) | (4'd1 << held_data[7:6]);
  assign locked = cfg_link_enable || (outstanding != 8'd0);

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    guarded = 1'b0;
    value_valid = 1'b1;
    case (held_address)
      ADDRESS_CTRL: begin
        read_value = {30'd0, counters_hold, cfg_link_enable};
      end
      ADDRESS_LATENCY: begin
        read_value = {24'd0, cfg_latency};
        guarded = 1'b1;
        value_valid = (held_data[7:0] >= 8'd16) && (held_data[7:0] <= 8'd206);
      end
      ADDRESS_LANE_ORDER: begin
        read_value = {24'd0, cfg_lane_order};
        guarded = 1'b1;
        value_valid = lanes_used == 4'hF;
      end
      ADDRESS_PACE: begin
        read_value = {16'd0, cfg_pace_den, cfg_pace_num};
        guarded = 1'b1;
        value_valid = (held_data[15:8] != 8'd0) && (held_data[7:0] <= held_data[15:8]);
      end
      ADDRESS_MARKER_INTERVAL: begin
        read_value = {16'd0, cfg_marker_interval};
        guarded = 1'b1;
        value_valid = held_data[15:0] >= 16'd128;
      end
      ADDRESS_STATUS: begin
        read_value = status_word;
        read_only = 1'b1;
      end
      default: begin
        mapped = 1'b0;
        for (int i = 0; i < COUNTERS; i++) begin
          if (held_address == COUNTER_ADDRESS[i]) begin
            read_value = {16'd0, counter[i]};
            mapped = 1'b1;
          end
        end
      end
    endcase
  end

  assign refused = read_only || (guarded && (locked || !value_valid));
  assign register_write = access_now && held_write && mapped && !refused;
  assign locked_write = access_now && held_write && guarded && locked;

  // access result
  always_ff @(posedge core_clk) begin
    if (core_rst && !ring_reset_seen && request_pending) begin
      access_status <= RING_CORE_IN_RESET;
      access_read_data <= '0;
    end else if (access_now) begin
      if (!mapped) begin
        access_status <= RING_BAD_ADDRESS;
        access_read_data <= '0;
      end else if (!held_write) begin
        access_status <= RING_OK;
        access_read_data <= read_value;
      end else if (refused) begin
        access_status <= RING_REFUSED;
        access_read_data <= '0;
      end else begin
        access_status <= RING_OK;
        access_read_data <= '0;
      end
    end
  end

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_link_enable <= 1'b1;
      counters_hold <= 1'b0;
      cfg_latency <= 8'd64;
      cfg_lane_order <= 8'hE4;
      cfg_pace_num <= 8'd64;
      cfg_pace_den <= 8'd85;
      cfg_marker_interval <= 16'd1024;
    end else if (register_write) begin
      case (held_address)
        ADDRESS_CTRL: begin
          cfg_link_enable <= held_data[0];
          counters_hold <= held_data[1];
        end
        ADDRESS_LATENCY: begin
          cfg_latency <= held_data[7:0];
        end
        ADDRESS_LANE_ORDER: begin
          cfg_lane_order <= held_data[7:0];
        end
        ADDRESS_PACE: begin
          cfg_pace_num <= held_data[7:0];
          cfg_pace_den <= held_data[15:8];
        end
        ADDRESS_MARKER_INTERVAL: begin
          cfg_marker_interval <= held_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // counters
  assign counter_event = {count_timeout, lane_overflow, align_loss, locked_write, count_replay, count_nak_received, count_nak_sent, count_seq_error, count_crc_error};

  // An event in a cycle with the hold set is dropped before both the clear and the
  // increment, so a held clear leaves 0.
  assign counter_count = counter_event & {COUNTERS{!counters_hold}};

  // A clear in the same cycle as a counted event leaves a count of 1, so the event is not lost.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = register_write && (held_address == COUNTER_ADDRESS[i]);

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        counter[i] <= '0;
      end else if (clear) begin
        counter[i] <= {15'd0, counter_count[i]};
      end else if (counter_count[i] && (counter[i] != 16'hFFFF)) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end
endmodule
