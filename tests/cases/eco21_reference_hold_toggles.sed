# The hold bit's flop in the equivalence reference takes its own output, so the bit toggles every cycle
/\\u_regs\.counters_hold\$/,/);/s/\.D([^)]*)/.D(patched_u_regs_counters_hold_QN)/
