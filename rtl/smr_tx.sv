// Beat serializer and transmit output flops
module smr_tx (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         tx_load,
  input  logic         tx_first,
  input  logic [255:0] tx_frame,
  output logic [127:0] tx_data,
  output logic         tx_valid
);

  logic data_load;
  logic data_clk;

  // The gate stays open during reset so the data flops clear with tx_valid. The
  // port reset leads the core reset by a cycle, and a beat loaded in that cycle
  // would show on tx_data with tx_valid already 0, so it clears the data too.
  assign data_load = tx_load | core_rst | port_rst;

  smr_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (core_rst || port_rst) begin
      tx_data <= '0;
    end else if (tx_first) begin
      tx_data <= tx_frame[127:0];
    end else begin
      tx_data <= tx_frame[255:128];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || port_rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= tx_load;
    end
  end

endmodule
