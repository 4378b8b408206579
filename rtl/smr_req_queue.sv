// The request queue writes accepted commands into two register files and reads them back,
// one per cycle, into a flop window that holds the oldest WINDOW commands in age order.
// The framer removes the head and at most one more entry per pick, and we close the gap a
// cycle later. Every entry carries a registered flag that says whether its bank differs
// from the head's, so the framer's slot-1 search starts from flops.
module smr_req_queue #(
  parameter int WINDOW = 8
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  port_rst,
  input  logic                  scan_en,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [1:0]            req_op,
  input  logic [15:0]           req_tag,
  input  logic [21:0]           req_addr,
  input  logic [63:0]           req_data,

  output logic [WINDOW-1:0]     window_valid,
  output logic [WINDOW-1:0]     window_differs,
  output logic [WINDOW*104-1:0] window_entries,
  input  logic                  pick_valid,
  input  logic [WINDOW-1:0]     pick_second
);

  // FIFO pointers and fill level
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] fifo_count;
  logic [7:0] fifo_count_next;
  logic       fifo_full_next;
  logic       accept;
  logic       fifo_read;
  logic       fill;

  // window state
  logic [103:0]      entry [WINDOW];
  logic [103:0]      entry_next [WINDOW];
  logic [103:0]      shifted [WINDOW];
  logic [103:0]      fill_entry;
  logic [WINDOW-1:0] valid_after;
  logic [WINDOW-1:0] fill_here;
  logic [WINDOW-1:0] valid_next;
  logic [WINDOW-1:0] differs_next;
  logic [WINDOW-1:0] second_below;
  logic [WINDOW-1:0] remove_below;
  logic              remove_head;
  logic              window_full_next;
  logic              second_seen;
  logic              window_load;
  logic              window_clk;
  logic [63:0]       store_low;
  logic [63:0]       store_high;

  // request port
  assign accept = req_valid & req_ready;

  // The read decision arrives late, so it only selects among precomputed counts.
  always_comb begin
    fifo_count_next = fifo_count;
    if (accept && !fifo_read) begin
      fifo_count_next = fifo_count + 8'd1;
    end
    if (!accept && fifo_read) begin
      fifo_count_next = fifo_count - 8'd1;
    end
  end

  assign fifo_full_next = ~fifo_read & ((fifo_count == 8'd128) | ((fifo_count == 8'd127) & accept));

  always_ff @(posedge core_clk) begin
    if (core_rst || port_rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~fifo_full_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_count <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      fifo_count <= fifo_count_next;
      if (accept) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // command store, data in one macro and op, tag and address in the other
  smr_sram_rf128 u_store_low (
    .clk(core_clk),
    .wen(accept),
    .waddr(write_pointer),
    .wdata(req_data),
    .ren(fifo_read),
    .raddr(read_pointer),
    .rdata(store_low)
  );

  smr_sram_rf128 u_store_high (
    .clk(core_clk),
    .wen(accept),
    .waddr(write_pointer),
    .wdata({24'd0, req_op, req_tag, req_addr}),
    .ren(fifo_read),
    .raddr(read_pointer),
    .rdata(store_high)
  );

  assign fill_entry = {store_high[39:0], store_low};

  // registered pick
  // The removed second entry is kept as a thermometer, bit i set when it lies at or
  // below position i+1, which is the select that compaction needs.
  always_comb begin
    second_seen = pick_second[0];
    for (int i = 0; i < WINDOW; i++) begin
      if (i + 1 < WINDOW) begin
        second_seen = second_seen | pick_second[i + 1];
      end
      second_below[i] = second_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fill <= 1'b0;
      remove_head <= 1'b0;
      remove_below <= '0;
    end else begin
      fill <= fifo_read;
      remove_head <= pick_valid;
      remove_below <= pick_valid ? second_below : '0;
    end
  end

  // compaction
  // Position i takes entry i, i+1 or i+2, depending on how many removed entries lie at or
  // below i+1. The valid thermometer moves the same way.
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      shifted[i] = entry[i];
      valid_after[i] = window_valid[i];
      if (remove_head && !remove_below[i]) begin
        shifted[i] = (i + 1 < WINDOW) ? entry[(i + 1) % WINDOW] : entry[i];
        valid_after[i] = (i + 1 < WINDOW) ? window_valid[(i + 1) % WINDOW] : 1'b0;
      end
      if (remove_head && remove_below[i]) begin
        shifted[i] = (i + 2 < WINDOW) ? entry[(i + 2) % WINDOW] : entry[i];
        valid_after[i] = (i + 2 < WINDOW) ? window_valid[(i + 2) % WINDOW] : 1'b0;
      end
    end
  end

  // refill at the first free position
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      fill_here[i] = fill & ~valid_after[i] & ((i == 0) | valid_after[(i + WINDOW - 1) % WINDOW]);
      valid_next[i] = valid_after[i] | fill_here[i];
      entry_next[i] = fill_here[i] ? fill_entry : shifted[i];
    end
  end

  // A read starts only when its data will find a free position in the next cycle. The
  // last position's next state is written out from the flops here, because the read enable
  // and pointer must not wait for the wide compaction selects.
  assign window_full_next = (~remove_head & window_valid[WINDOW-1])
                            | (fill & (remove_head ? (~remove_below[WINDOW-2] & window_valid[WINDOW-1]) : window_valid[WINDOW-2]));
  assign fifo_read = (fifo_count != 8'd0) & ~window_full_next;

  // bank flags against the next head
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      differs_next[i] = valid_next[i] & (entry_next[i][67:64] != entry_next[0][67:64]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      window_valid <= '0;
      window_differs <= '0;
    end else begin
      window_valid <= valid_next;
      window_differs <= differs_next;
    end
  end

  // window entries
  assign window_load = remove_head | fill;

  smr_clock_gate u_window_gate (
    .clk(core_clk),
    .enable(window_load),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      window_entries[104*i +: 104] = entry[i];
    end
  end

endmodule
