# Reset pins in func, in ps

# The reset pins other than the ring's take the north input budget.
set north [dict get $grade north_input]
set reset_budgets [list \
    core_rst_n core_clk $north \
    rx_rst_n0 rx_clk0 $north \
    rx_rst_n1 rx_clk1 $north \
    rx_rst_n2 rx_clk2 $north \
    rx_rst_n3 rx_clk3 $north \
    ring_rst_n ring_clk 2000]
foreach {port clock budget} $reset_budgets {
    set domain [at_mean_arrival $clock]
    set_input_delay {*}$domain -max $budget [get_ports $port]
    set_input_delay {*}$domain -min 0 [get_ports $port]
    # The pin clears its domain's synchronizer asynchronously, so it is bounded
    # rather than timed to the clock. The bound includes the outside budget and
    # leaves 600 ps from pin to synchronizer.
    set_max_delay -ignore_clock_latency [expr {$budget + 600}] -from [get_ports $port]
    # Release is synchronized, so the pin has no hold requirement.
    set_false_path -hold -from [get_ports $port]
}
