# Functional clocks, in ps

create_clock -name core_clk -period [dict get $grade core] [get_ports core_clk]

# The lane rate plus the 200 ppm that the recovered clocks may run fast
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period [dict get $grade lane] [get_ports rx_clk$lane]
}

create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
