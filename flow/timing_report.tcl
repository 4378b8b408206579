# Placed timing at the slow corner, per clock

source [file join [file dirname [info script]] setup.tcl]
read_constraints
source [file join [file dirname [info script]] sram_lead.tcl]
set_sram_leads
estimate_parasitics -placement

# Cells of a path after its startpoint, which is the launching pin
proc path_cells {path_end} {
  set start [get_full_name [$path_end startpoint]]
  set cells {}
  set launched 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {!$launched} {
      set launched [expr {[get_full_name $pin] eq $start}]
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  return $cells
}

set report [open $pnr_dir/timing.rpt w]
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
foreach clock $clocks {
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + 1e12 * [$path_end slack]}]
  }
  set worst [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] 0]
  set period [get_property [get_clocks $clock] period]
  set wns [expr {1e12 * [$worst slack]}]
  set hold_wns [expr {$hold eq "" ? 0.0 : 1e12 * [$hold slack]}]
  set hold_end [expr {$hold eq "" ? "-" : [get_full_name [$hold endpoint]]}]
  puts $report [format "timing: %-9s period %7.1f ps  WNS %7.1f ps (%5.1f%%)  TNS %9.1f ps  failing %5d  hold WNS %7.1f ps at %s" \
    $clock $period $wns [expr {100.0 * $wns / $period}] $tns [llength $failing] $hold_wns $hold_end]
}

# Crossing and reset bounds
set bounded [lindex [find_timing_paths -path_group [list {path delay}] -group_path_count 1] 0]
puts $report [format "timing: crossing and reset bounds, worst slack %.1f ps at %s" \
  [expr {1e12 * [$bounded slack]}] [get_full_name [$bounded endpoint]]]

# Worst three paths of each clock, with their depth
foreach clock $clocks {
  foreach path_end [find_timing_paths -path_group $clock -group_path_count 3 -endpoint_path_count 1] {
    set cells [path_cells $path_end]
    puts $report [format "path: %-9s slack %7.1f ps  depth %2d  %s -> %s" $clock [expr {1e12 * [$path_end slack]}] \
      [llength $cells] [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    puts $report "  cells: [join $cells { }]"
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $pnr_dir/timing_paths.rpt
check_setup -verbose > $pnr_dir/timing_setup_checks.rpt
report_design_area
