# Routed timing on extracted parasitics, one corner a session

source [file join [file dirname [info script]] corners.tcl]
set corner [lindex $corners 0]

# Parasitics first, then the constraints, then the parasitics once more, because
# loads that the SDC sets after a read are timed wrongly until the next read. The
# extraction feeds the written file only, and the timer sees the wires once the file
# is read. Read before the constraints, it lets the port budgets count from the
# register that sign-off names: without it the budgets of the FF report counted from
# one 12.6 ps earlier, and scan_in[9] read 2.3 ps of hold where sign-off reads 13.8.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/final_$corner.spef
read_spef $pnr_dir/final_$corner.spef
read_constraints
read_spef $pnr_dir/final_$corner.spef
report_references

proc picoseconds {seconds} {
  return [expr {1e12 * $seconds}]
}

proc worst_and_total {clock side} {
  set failing [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $failing {
    set total [expr {$total + [picoseconds [$path_end slack]]}]
  }
  set worst [lindex [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1] 0]
  set slack [expr {$worst eq "" ? "none" : [format %.1f [picoseconds [$worst slack]]]}]
  set endpoint [expr {$worst eq "" ? "-" : [get_full_name [$worst endpoint]]}]
  return [list $slack $total [llength $failing] $endpoint]
}

# Latency at every register and SRAM clock pin of a clock, taken midway between its
# early and late arrival, as the port budgets take it
proc clock_pin_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { continue }
    lappend latencies [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin]]
  }
  return $latencies
}

set report [open $pnr_dir/route_timing_$corner.rpt w]
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
foreach clock $clocks {
  lassign [worst_and_total $clock max] setup setup_total setup_count setup_end
  lassign [worst_and_total $clock min] hold hold_total hold_count hold_end
  set latencies [lsort -real -index 0 [clock_pin_latencies $clock]]
  set first [lindex $latencies 0]
  set last [lindex $latencies end]
  set insertion [tcl::mathfunc::max {*}[lmap entry $latencies { lindex $entry 1 }]]
  puts $report [format "route: %s %-9s setup WNS %7s ps TNS %8.1f ps (%d)  hold WNS %7s ps TNS %8.1f ps (%d)  latency %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps over %d pins" \
    $corner $clock $setup $setup_total $setup_count $hold $hold_total $hold_count \
    [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] $insertion [llength $latencies]]
  puts $report "  setup end $setup_end, hold end $hold_end"
  puts $report "  earliest [lindex $first 2], latest [lindex $last 2]"
}

# Crossing and reset bounds
set bounded [lindex [find_timing_paths -path_group [list {path delay}] -group_path_count 1] 0]
if {$bounded ne ""} {
  puts $report [format "route: %s bounds worst slack %.1f ps at %s" $corner \
    [picoseconds [$bounded slack]] [get_full_name [$bounded endpoint]]]
}
close $report

report_clock_latency -digits 1 > $pnr_dir/route_latency_$corner.rpt
report_clock_skew -digits 1 > $pnr_dir/route_skew_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $pnr_dir/route_setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $pnr_dir/route_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/route_limits_$corner.rpt
