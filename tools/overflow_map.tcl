# Global-route overflow of a placed or routed database, measured as the 1.1 run records
# counted it: the global_route stage's layers and adjustment, stopped after the first extra
# iteration against congestion, with every overflowing gcell edge written to a report.
# A routed database loses its signal wires in this session only; nothing is saved. OVERFLOW_REPORT names the report file.
source [file join [file dirname [info script]] .. flow corners.tcl]
read_constraints

# A routed database keeps its wires here, in memory only, since the router skips routed nets
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 1 -allow_congestion -congestion_report_file $::env(OVERFLOW_REPORT) -verbose
