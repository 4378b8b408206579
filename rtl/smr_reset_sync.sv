// Reset synchronizers for the core, four lane and ring domains
module smr_reset_sync (
  input  logic       core_clk,
  input  logic [3:0] rx_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic [3:0] rx_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_rst,
  output logic [3:0] rx_rst,
  output logic       ring_rst,
  output logic       core_port_rst,
  output logic       ring_port_rst
);
  logic [5:0] domain_clk;
  logic [5:0] domain_rst_n;
  logic [5:0] domain_rst;
  // The lanes have no port that takes transfers, so their early resets are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] domain_port_rst;
  /* verilator lint_on UNUSEDSIGNAL */

  // domain order: core, lanes 0 to 3, ring
  assign domain_clk = {ring_clk, rx_clk, core_clk};
  assign domain_rst_n = {ring_rst_n, rx_rst_n, core_rst_n};

  for (genvar d = 0; d < 6; d++) begin : g_domain
    logic [1:0] release_sync;
    logic [1:0] reset_stage;

    // asynchronous assertion, synchronous release
    always_ff @(posedge domain_clk[d] or negedge domain_rst_n[d]) begin
      if (!domain_rst_n[d]) begin
        release_sync <= 2'b00;
      end else begin
        release_sync <= {release_sync[0], 1'b1};
      end
    end

    // The functional reset passes two more flops without a clear, so that it
    // also asserts synchronously and no functional flop sees an asynchronous edge.
    always_ff @(posedge domain_clk[d]) begin
      reset_stage <= {reset_stage[0], ~release_sync[1]};
    end

    // scan bypass
    smr_reset_bypass u_bypass (
      .test_mode(test_mode),
      .pin_rst_n(domain_rst_n[d]),
      .synchronized_rst(reset_stage[1]),
      .rst(domain_rst[d])
    );

    // The port reset rises a cycle before the functional reset and falls with it, so a
    // port's valid or ready flop is already 0 in the first cycle of the reset.
    logic port_stage;
    assign port_stage = reset_stage[0] | reset_stage[1];

    smr_reset_bypass u_port_bypass (
      .test_mode(test_mode),
      .pin_rst_n(domain_rst_n[d]),
      .synchronized_rst(port_stage),
      .rst(domain_port_rst[d])
    );
  end

  assign core_rst = domain_rst[0];
  assign rx_rst = domain_rst[4:1];
  assign ring_rst = domain_rst[5];
  assign core_port_rst = domain_port_rst[0];
  assign ring_port_rst = domain_port_rst[5];
endmodule
