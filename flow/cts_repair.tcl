source [file join [file dirname [info script]] corners.tcl]
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_clock_skew -digits 1

# Setup at ss, hold at both corners
# The hold margin covers the difference between placement estimates and extraction.
repair_design
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 15 -hold_missed_only
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold, removal and the scan_en tree in shift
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
