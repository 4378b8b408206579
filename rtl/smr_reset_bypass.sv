// Scan bypass of one functional reset. It is built from fixed cells because synthesis
// otherwise maps the select with a redundant term through which the raw pin still reaches
// the output while test_mode is held at 0.
module smr_reset_bypass (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic synchronized_rst,
  output logic rst
);
  logic pin_rst;
  logic functional_mode;

  INVx1_ASAP7_75t_R u_pin_inverter (
    .A(pin_rst_n),
    .Y(pin_rst)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(pin_rst),
    .B1(functional_mode),
    .B2(synchronized_rst),
    .Y(rst)
  );
endmodule
