// Register ring node. Ring bytes are registered at the port, and each 7-byte
// packet is stored whole and then forwarded with its hop count lowered, or, when
// the hop count is 0, answered in place. Register accesses cross to the core by
// a toggle handshake, with the packet register holding address and data stable
// until the acknowledge is seen. A run of 16 invalid cycles ends any packet, and
// a partial packet held at that point is dropped.
module smr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        port_rst,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // access, to core_clk
  output logic        access_toggle,
  output logic [7:0]  access_address,
  output logic        access_write,
  output logic [15:0] access_write_data,
  output logic        ring_in_reset,

  // access, from core_clk
  input  logic        access_ack_toggle,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  access_status,
  input  logic        core_in_reset
);
  // commands and ring status codes
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] RESPONSE_CORE_IN_RESET = 8'h81;
  localparam logic [7:0] RESPONSE_BAD_COMMAND = 8'h84;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    WAIT,
    SEND
  } state_t;

  state_t state;

  logic       received_valid;
  logic [7:0] received_byte;
  logic       ack_seen;
  logic       core_reset_seen;
  logic [2:0] byte_count;
  logic [3:0] idle_count;
  logic       idle_end;
  logic       keep;
  logic       byte_store;
  logic       packet_done;
  logic [2:0] send_index;
  logic       handshake_idle;
  logic       for_node;
  logic       known_command;
  logic       issue;

  logic [7:0]  packet_hop;
  logic [7:0]  packet_command;
  logic [7:0]  packet_address;
  logic [31:0] packet_data;
  logic [7:0]  send_byte;

  // handshake synchronizers
  smr_sync #(
    .WIDTH(2)
  ) u_access_sync (
    .clk(ring_clk),
    .d({access_ack_toggle, core_in_reset}),
    .q({ack_seen, core_reset_seen})
  );

  // input register
  // Valid and data are registered together at the port, so the counter and the
  // packet register always work on the same byte. Bytes offered during a ring
  // reset are dropped here.
  always_ff @(posedge ring_clk) begin
    received_valid <= ring_in_valid && !ring_rst;
    received_byte <= ring_in_data;
  end

  // Bytes are counted in every state to keep packet framing. A packet whose first
  // byte arrives while the node is busy is counted but not kept. The count restarts
  // at 0 in a ring reset, so the first byte taken after it is a hop count.
  assign byte_store = received_valid && !ring_rst && ((byte_count == 3'd0) ? (state == IDLE) : keep);
  assign packet_done = received_valid && (byte_count == 3'd6) && keep;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_count <= '0;
      keep <= 1'b0;
    end else if (received_valid) begin
      if (byte_count == 3'd6) begin
        byte_count <= '0;
      end else begin
        byte_count <= byte_count + 3'd1;
      end
      if (byte_count == 3'd0) begin
        keep <= state == IDLE;
      end
    end else if (idle_end) begin
      byte_count <= '0;
    end
  end

  // idle counter
  // We clear the byte count on the 16th invalid cycle in a row, because a reset
  // upstream can cut a packet short. The counter wraps after that, which is harmless
  // since the byte count stays 0 until the next valid byte.
  assign idle_end = idle_count == 4'd15;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || received_valid) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 4'd1;
    end
  end

  // requests to this node
  assign for_node = !packet_command[7] && (packet_hop == 8'd0);
  assign known_command = (packet_command == COMMAND_READ) || (packet_command == COMMAND_WRITE);
  assign handshake_idle = ack_seen == access_toggle;
  assign issue = (state == DECIDE) && for_node && known_command && !core_reset_seen && handshake_idle;

  // packet register
  always_ff @(posedge ring_clk) begin
    if (byte_store) begin
      case (byte_count)
        3'd0: packet_hop <= received_byte;
        3'd1: packet_command <= received_byte;
        3'd2: packet_address <= received_byte;
        3'd3: packet_data[31:24] <= received_byte;
        3'd4: packet_data[23:16] <= received_byte;
        3'd5: packet_data[15:8] <= received_byte;
        default: packet_data[7:0] <= received_byte;
      endcase
    end else if (state == DECIDE) begin
      if (!packet_command[7] && (packet_hop != 8'd0)) begin
        packet_hop <= packet_hop - 8'd1;
      end else if (for_node && !known_command) begin
        packet_command <= RESPONSE_BAD_COMMAND;
        packet_data <= '0;
      end else if (for_node && core_reset_seen) begin
        packet_command <= RESPONSE_CORE_IN_RESET;
        packet_data <= '0;
      end
    end else if ((state == WAIT) && handshake_idle) begin
      packet_command <= {6'b100000, access_status};
      packet_data <= access_read_data;
    end
  end

  // sequence
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      send_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (packet_done) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (issue) begin
            state <= WAIT;
          end else if (!for_node || !known_command || core_reset_seen) begin
            state <= SEND;
          end
        end
        WAIT: begin
          if (handshake_idle) begin
            state <= SEND;
          end
        end
        default: begin
          if (send_index == 3'd6) begin
            send_index <= '0;
            state <= IDLE;
          end else begin
            send_index <= send_index + 3'd1;
          end
        end
      endcase
    end
  end

  // request toggle
  // In reset the toggle is reloaded from the core's, or cleared when the core is in
  // reset too, which gives a known value at power-up. The reload starts a cycle
  // after ring_in_reset rises and ends a cycle before it falls, so the core sees
  // the flag around every reloaded value and follows it without an access.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      if (ring_in_reset && core_reset_seen) begin
        access_toggle <= 1'b0;
      end else if (ring_in_reset) begin
        access_toggle <= ack_seen;
      end
    end else if (issue) begin
      access_toggle <= !access_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_reset <= ring_rst;
  end

  assign access_address = packet_address;
  assign access_write = packet_command[1];
  assign access_write_data = packet_data[15:0];

  // output
  always_comb begin
    case (send_index)
      3'd0: send_byte = packet_hop;
      3'd1: send_byte = packet_command;
      3'd2: send_byte = packet_address;
      3'd3: send_byte = packet_data[31:24];
      3'd4: send_byte = packet_data[23:16];
      3'd5: send_byte = packet_data[15:8];
      default: send_byte = packet_data[7:0];
    endcase
  end

  // The port reset leads the ring reset by a cycle, so the output is already idle
  // in the first cycle of a reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || port_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= state == SEND;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == SEND) begin
      ring_out_data <= send_byte;
    end
  end
endmodule
