// Response queue and response port. Entries are stored in two 128x64 register
// files and read ahead into two flop stages (the macro's own read register and a
// skid register) in front of the output register, so reads never wait on resp_ready.
// When nothing older is stored, a written entry goes straight to the output register, or to
// the skid register if it is next in line behind the output register's entry.
module smr_resp_queue (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        port_rst,
  input  logic        scan_en,

  // write port
  input  logic        resp_write_valid,
  input  logic [15:0] resp_write_tag,
  input  logic [3:0]  resp_write_status,
  input  logic [63:0] resp_write_data,
  output logic [7:0]  resp_free,
  output logic        resp_empty,

  // response port
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [15:0] resp_tag,
  output logic [3:0]  resp_status,
  output logic [63:0] resp_data
);
  localparam int ENTRY_WIDTH = 84;
  localparam logic [7:0] DEPTH = 8'd128;

  // stored entries
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       stored_any;

  // stages after the store, oldest first
  logic                   out_valid;
  logic                   skid_valid;
  logic                   macro_valid;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic [ENTRY_WIDTH-1:0] macro_entry;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRY_WIDTH-1:0] out_entry;
  logic [ENTRY_WIDTH-1:0] out_next;

  // moves in this cycle
  logic out_open;
  logic out_from_skid;
  logic out_from_macro;
  logic out_from_write;
  logic out_load;
  logic skid_load;
  logic skid_from_write;
  logic store_write;
  logic store_read;
  logic pop;

  logic [63:0] macro_low;
  logic [63:0] macro_high;
  logic        out_clk;
  logic        skid_clk;
  logic [7:0]  free_count;

  assign write_entry = {resp_write_tag, resp_write_status, resp_write_data};
  assign macro_entry = {macro_high[19:0], macro_low};
  assign stored_any = write_pointer != read_pointer;

  // stage moves
  assign pop = out_valid && resp_ready;
  assign out_open = !out_valid || resp_ready;
  assign out_from_skid = out_open && skid_valid;
  assign out_from_macro = out_open && !skid_valid && macro_valid;
  assign out_from_write = out_open && !skid_valid && !macro_valid && !stored_any && resp_write_valid;
  assign out_load = out_from_skid || out_from_macro || out_from_write;
  assign skid_load = macro_valid && !out_from_macro && (!skid_valid || out_open);
  // With nothing stored, a write that is next in line after the output register's new
  // entry takes the skid register. Through the store it would reach the port two cycles late.
  assign skid_from_write = resp_write_valid && !stored_any &&
                           (out_open ? (skid_valid ^ macro_valid) : (!skid_valid && !macro_valid));

  // The read is decided from flops only. It is issued whenever one of the three
  // stages will be free, which holds 1 entry a cycle with resp_ready high.
  assign store_read = stored_any && !(out_valid && skid_valid && macro_valid);
  assign store_write = resp_write_valid && !out_from_write && !skid_from_write;

  // store, data in the low macro, tag and status in the high one
  smr_sram_rf128 u_store_low (
    .clk(core_clk),
    .wen(store_write),
    .waddr(write_pointer[6:0]),
    .wdata(resp_write_data),
    .ren(store_read),
    .raddr(read_pointer[6:0]),
    .rdata(macro_low)
  );

  smr_sram_rf128 u_store_high (
    .clk(core_clk),
    .wen(store_write),
    .waddr(write_pointer[6:0]),
    .wdata({44'd0, resp_write_tag, resp_write_status}),
    .ren(store_read),
    .raddr(read_pointer[6:0]),
    .rdata(macro_high)
  );

  // pointers and stage flags
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (store_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      skid_valid <= skid_load || skid_from_write || (skid_valid && !out_open);
      macro_valid <= store_read || (macro_valid && !out_from_macro && !skid_load);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || port_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !resp_ready);
    end
  end

  // free entries
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_count <= DEPTH;
    end else if (resp_write_valid && !pop) begin
      free_count <= free_count - 8'd1;
    end else if (pop && !resp_write_valid) begin
      free_count <= free_count + 8'd1;
    end
  end

  assign resp_free = free_count;
  assign resp_empty = free_count == DEPTH;

  // gated entry registers
  smr_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  smr_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load || skid_from_write),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_comb begin
    if (out_from_skid) begin
      out_next = skid_entry;
    end else if (out_from_macro) begin
      out_next = macro_entry;
    end else begin
      out_next = write_entry;
    end
  end

  always_ff @(posedge out_clk) begin
    out_entry <= out_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= skid_from_write ? write_entry : macro_entry;
  end

  // response port
  assign resp_valid = out_valid;
  assign resp_tag = out_entry[83:68];
  assign resp_status = out_entry[67:64];
  assign resp_data = out_entry[63:0];

  // checks
  write_within_space: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) resp_write_valid |-> free_count != 8'd0);
  output_held: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || port_rst !== 1'b0) resp_valid && !resp_ready |=> resp_valid);
endmodule
