# Scan shift clocks, in ps

# The tester drives one 100 MHz clock onto all six clock pins, so the six clocks
# share one waveform and are timed together.
foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
    create_clock -name $port -period 10000 [get_ports $port]
}

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
