# Parasitics of the first net in the trial top's SPEF, the net from the core_clk
# port to the root of its tree
0,/^\*END/{
  /^\*D_NET/,/^\*END/d
}
