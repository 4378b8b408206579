# First resistor of the trial top's SPEF, which joins the core_clk port to the
# rest of its net
0,/^\*RES/b
0,/^[0-9]/{
  /^[0-9]/d
}
