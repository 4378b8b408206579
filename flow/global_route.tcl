source [file join [file dirname [info script]] corners.tcl]

# Clocks only, so that the router knows the clock nets. The budgets are read again
# once the routes give the clock wires.
read_constraints 0

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $pnr_dir/congestion.rpt -verbose
read_timed_constraints global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes, with the routes updated for what moved
# Sign-off's hold came up to 6.4 ps under the hold estimated here, at a register
# file's read address, and above the setup estimated here. So hold is repaired to
# 8 ps plus 9 and setup to 45 ps, again only at ends that miss, and hold once more
# on the routed wires (route_eco.tcl). Hold repair keeps the same setup margin: on the
# first 2.0 layout with spare cells its buffers took the path from resp_ready to
# the response queue's clock gates from 55 to 21 ps, which sign-off then read.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 45
repair_timing -hold -hold_margin 17 -hold_missed_only -setup_margin 45
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold, removal and the scan_en tree in shift, with the same hold margin
enter_shift_mode global_routing
report_worst_slack -min -digits 1
repair_design
repair_timing -hold -hold_margin 17 -hold_missed_only

detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage global_route
