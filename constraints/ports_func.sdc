# Port budgets in func, in ps

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Receive lanes
# The PHY sends each lane's data with its recovered clock, so the budget counts
# from the edge at the rx_clkN pin and not from the registers' mean arrival.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max [dict get $grade rx_input] [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -min 0 [get_ports rx_data$lane*]
}

# Transmit lanes
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max [dict get $grade tx_output] [get_ports {tx_data* tx_valid}]
set_output_delay {*}$core -min 0 [get_ports {tx_data* tx_valid}]

# Request and response ports
set north_in [get_ports {req_valid req_op* req_tag* req_addr* req_data* resp_ready}]
set north_out [get_ports {req_ready resp_valid resp_tag* resp_status* resp_data*}]
set_input_delay {*}$core -max [dict get $grade north_input] $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max [dict get $grade north_output] $north_out
set_output_delay {*}$core -min 0 $north_out

# Register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Test pins
# Chain N is stitched in the domain of clock N of this list: the four lanes,
# the ring, then eleven core chains.
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
lappend chain_clocks {*}[lrepeat 11 core_clk]
set chain 0
foreach clock $chain_clocks {
    set domain [at_mean_arrival $clock]
    set_input_delay {*}$domain -max [dict get $grade north_input] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$domain -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$domain -max [dict get $grade north_output] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$domain -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}
set_input_delay {*}$core -max [dict get $grade north_input] [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
