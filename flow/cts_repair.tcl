source [file join [file dirname [info script]] corners.tcl]
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_clock_skew -digits 1

# Setup at ss, hold at both corners
# Sign-off wants 47 ps of setup at SS and 8 ps of hold, so setup is repaired to
# 50 ps here and hold to 15 ps, 3 ps more than on global routes because the wires
# are not known yet. Hold is repaired only at ends that miss that margin: without
# -hold_missed_only the repair also pads ends that meet it narrowly, which cost
# about 1,000 buffers on ends with no miss.
repair_design
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 15 -hold_missed_only
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold, removal and the scan_en tree in shift, with the same hold margin
enter_shift_mode
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_design
repair_timing -hold -hold_margin 15 -hold_missed_only

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

save_stage cts_repair
