// In-flight table. Each request frame's two slots (tag, op, address, valid) are kept at the
// frame's sequence number in two single-port RAMs, one per slot. The receive lookup always
// takes the port, and a framer write that meets it is held for one cycle.
module smr_inflight (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_seq,
  input  logic         write_valid,
  input  logic [7:0]   write_seq,
  input  logic [127:0] write_data,
  output logic [127:0] lookup_data
);
  logic         held_valid;
  logic [7:0]   held_seq;
  logic [127:0] held_data;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  // holding register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (write_valid & (lookup_valid | held_valid)) | (held_valid & lookup_valid);
    end
    if (write_valid & (lookup_valid | held_valid)) begin
      held_seq <= write_seq;
      held_data <= write_data;
    end
  end

  // port arbitration
  assign ram_enable = lookup_valid | held_valid | write_valid;
  assign ram_write = ~lookup_valid;
  assign ram_addr = lookup_valid ? lookup_seq : (held_valid ? held_seq : write_seq);
  assign ram_wdata = held_valid ? held_data : write_data;

  smr_sram_ram256 u_slot0 (
    .clk(core_clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata[63:0]),
    .rdata(lookup_data[63:0])
  );

  smr_sram_ram256 u_slot1 (
    .clk(core_clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata[127:64]),
    .rdata(lookup_data[127:64])
  );

  // Only one write can wait. A second write while one is held behind a lookup would be lost,
  // which the framer's spacing of writes and the aligner's spacing of lookups both rule out.
  held_write_kept: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !(held_valid & lookup_valid & write_valid));

endmodule
