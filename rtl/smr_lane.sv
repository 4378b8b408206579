// One receive lane: the elastic buffer between rx_clk and core_clk. The write
// side pairs lane words into 64-bit entries, beat 0 first, and takes the pairing
// from the marker word while the aligner searches. The read side pops one entry
// at a time for the aligner and can restart at the synchronized write pointer.
// Both pointers cross as Gray codes, each from a plain source flop.
module smr_lane
  import smr_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [31:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        align_search,
  input  logic        read_restart,
  input  logic        read_pop,
  output logic [63:0] read_data,
  output logic        read_marker,
  output logic        read_available,
  output logic [6:0]  read_level,
  output logic        overflow_event,
  output logic        in_reset
);
  logic [31:0] word;
  logic [31:0] beat0_word;
  logic        beat0_clk;
  logic        phase;
  logic [2:0]  reset_history;
  logic        lane_hold;
  logic        pointer_clear;
  logic        search_sync;
  logic        marker_start;
  logic        beat0_load;
  logic        entry_ready;
  logic        buffer_full;
  logic        entry_drop;
  logic        entry_write;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_sync;
  logic        overflow_toggle;
  logic [6:0]  write_gray_sync;
  logic [6:0]  write_sync_binary;
  logic [6:0]  synced_write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic [6:0]  read_gray;
  logic        overflow_sync;
  logic        overflow_seen;

  // word capture
  always_ff @(posedge rx_clk) begin
    word <= rx_data;
  end

  // lane reset sequence
  always_ff @(posedge rx_clk) begin
    reset_history <= {reset_history[1:0], rx_rst};
  end

  // The hold flag is the in-reset flag seen by the core. The pointer clears
  // three cycles after it rises, so the core stops reading before the Gray
  // pointer jumps to 0. Writing resumes only once the core answers with a
  // search, because the read pointer may jump while the core restarts.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      lane_hold <= 1'b1;
    end else if (reset_history == 3'b000 && search_sync) begin
      lane_hold <= 1'b0;
    end
  end

  assign pointer_clear = reset_history[2];

  // packing phase
  assign marker_start = search_sync && (word == MARKER_LO);
  assign beat0_load = !lane_hold && (!phase || marker_start);
  assign entry_ready = !lane_hold && phase && !marker_start;

  always_ff @(posedge rx_clk) begin
    if (lane_hold) begin
      phase <= 1'b0;
    end else if (marker_start) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  smr_clock_gate u_beat0_gate (
    .clk(rx_clk),
    .enable(beat0_load),
    .test_enable(scan_en),
    .gated_clk(beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_word <= word;
  end

  // Full is judged only while the core is locked. During a search the read
  // pointer jumps at restarts, and the aligner never lets a lane fill.
  assign buffer_full = (write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]});
  assign entry_drop = buffer_full && !search_sync;
  assign entry_write = entry_ready && !entry_drop;

  // write pointer
  assign write_pointer_next = write_pointer + 7'(entry_write);

  always_ff @(posedge rx_clk) begin
    if (pointer_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // overflow event
  always_ff @(posedge rx_clk) begin
    if (pointer_clear) begin
      overflow_toggle <= 1'b0;
    end else if (entry_ready && entry_drop) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // elastic buffer
  smr_sram_rf64 u_buffer (
    .wclk(rx_clk),
    .wen(entry_write),
    .waddr(write_pointer[5:0]),
    .wdata({word, beat0_word}),
    .rclk(core_clk),
    .ren(read_pop),
    .raddr(read_pointer[5:0]),
    .rdata(read_data)
  );

  // crossings into the lane clock
  smr_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk(rx_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  smr_sync u_search_sync (
    .clk(rx_clk),
    .d(align_search),
    .q(search_sync)
  );

  // crossings into the core clock
  smr_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  smr_sync u_hold_sync (
    .clk(core_clk),
    .d(lane_hold),
    .q(in_reset)
  );

  smr_sync u_overflow_sync (
    .clk(core_clk),
    .d(overflow_toggle),
    .q(overflow_sync)
  );

  // write pointer in binary
  for (genvar i = 0; i < 7; i++) begin : g_gray_to_binary
    assign write_sync_binary[i] = ^write_gray_sync[6:i];
  end

  always_ff @(posedge core_clk) begin
    synced_write_pointer <= write_sync_binary;
  end

  // The read pointer has no reset. The aligner restarts it at the synchronized
  // write pointer a few cycles after every core reset, before any pop.
  assign read_pointer_next = read_restart ? synced_write_pointer : read_pointer + 7'(read_pop);

  always_ff @(posedge core_clk) begin
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  // head of the buffer
  assign read_available = (synced_write_pointer != read_pointer);
  assign read_level = synced_write_pointer - read_pointer;
  assign read_marker = (read_data == MARKER_WORD);

  // Overflow events are masked while the lane is in reset, because the reset
  // clears the toggle.
  always_ff @(posedge core_clk) begin
    overflow_seen <= overflow_sync;
    overflow_event <= !core_rst && !in_reset && (overflow_sync != overflow_seen);
  end
endmodule
