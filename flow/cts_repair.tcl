source [file join [file dirname [info script]] corners.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
read_timed_constraints placement
report_clock_skew -digits 1

# Setup at ss, hold at both corners
# Sign-off wants 24 ps of setup at SS at the 1,250 MHz grade and 8 ps of hold. Setup
# is repaired to 50 ps here, which routing has given back before, and hold to 15 ps,
# 3 ps more than on global routes because the wires are not known yet. Hold is repaired
# only at ends that miss that margin: without -hold_missed_only the repair also pads
# ends that meet it narrowly, which cost about 1,000 buffers on ends with no miss.
repair_design

# Receive inputs
# Receive data is timed from the rx_clkN pin with a minimum delay of 0, so each capture
# register's hold needs a data delay as long as the lane clock's insertion there, about
# 90 ps at SS. A tree cannot have less: the pin buffer and the capture buffer are both
# needed (runs/hold_recovery.rst). The fewest cells that give it are the kit's largest
# delay cell, HB4xp67, about 70 ps at SS and 35 ps at FF against 25 and 13 for a BUFx2.
# Each capture register gets as many as its hold still asks for with the repair's margin,
# up to three, before the general repair; two each served every register (256 cells against
# 755 buffers from the repair alone).
set delay_master HB4xp67_ASAP7_75t_R
set delay_cells 0
set capture_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match rx_data* [$bterm getName]]} { continue }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend capture_pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
foreach pin $capture_pins {
  for {set added 0} {$added < 3} {incr added} {
    estimate_parasitics -placement
    set slack [get_property $pin slack_min]
    if {$slack >= 15.0} { break }
    set name [get_full_name $pin]
    insert_buffer -buffer_cell $delay_master -load_pins [list $name] \
      -buffer_name hold_receive -net_name hold_receive_net
    incr delay_cells
  }
}
detailed_placement
puts "cts_repair: $delay_cells $delay_master cells at [llength $capture_pins] receive capture registers"

repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 15 -hold_missed_only -setup_margin 50
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold, removal and the scan_en tree in shift, with the same hold margin
enter_shift_mode placement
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
