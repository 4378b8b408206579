# Port arcs of one corner, timed on the routed layout or on the block's timing model

set side $::env(MODEL_CHECK_SIDE)
set check_mode $::env(MODEL_CHECK_MODE)
set check_corner $::env(MODEL_CHECK_CORNER)
set table_path $::env(MODEL_CHECK_TABLE)
file mkdir [file dirname $table_path]

# Compared ports by clock
if {$check_mode eq "func"} {
  set compared_ports {
    core_clk {req_* resp_* tx_*}
    rx_clk0 {rx_data0*}
    rx_clk1 {rx_data1*}
    rx_clk2 {rx_data2*}
    rx_clk3 {rx_data3*}
    ring_clk {ring_in_* ring_out_*}
  }
} elseif {$check_mode eq "shift"} {
  # Each chain's ports with the clock of its domain, in the order in which the shift
  # constraints list them: the four lanes, the ring, then eleven core chains. A port
  # given the wrong clock here is timed against another clock and fails the comparison.
  set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
  lappend chain_clocks {*}[lrepeat 11 core_clk]
  set compared_ports {}
  set chain 0
  foreach clock $chain_clocks {
    dict lappend compared_ports $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
  }
} else {
  error "model check: MODEL_CHECK_MODE must be func or shift, not $check_mode"
}

if {$side eq "flat"} {
  source [file join [file dirname [info script]] .. flow corners.tcl]
  if {$corners ne [list $check_corner]} {
    error "model check: the flat session must load $check_corner alone, not $corners"
  }

  # Read without the tree flag, so that the port budgets take no reference pin and
  # the delays below can replace them. The clocks are propagated further down.
  read_constraints 0

} elseif {$side eq "model"} {
  read_liberty $::env(MODEL_CHECK_LIB)
  set library [get_name [lindex [get_libs *] 0]]

  # Wrapper around one instance, with the model's own ports
  set buses {}
  foreach lib_pin [get_lib_pins $library/smr/*] {
    set name [get_name $lib_pin]
    set direction [get_property $lib_pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses [list $direction $bus] $bit
    } else {
      dict set buses [list $direction $name] {}
    }
  }
  set wrapper [file join [file dirname $table_path] smr_model_$check_corner.v]
  set handle [open $wrapper w]
  puts $handle "module smr_model ([join [lmap key [dict keys $buses] { lindex $key 1 }] {, }]);"
  dict for {key bits} $buses {
    lassign $key direction name
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  smr u_smr ([join [lmap key [dict keys $buses] { format {.%1$s(%1$s)} [lindex $key 1] }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design smr_model

  # Clocks, uncertainty and test pins as in the flat session
  source [file join [file dirname [info script]] .. constraints grades.sdc]
  source [file join [file dirname [info script]] .. constraints clocks_$check_mode.sdc]
  set test_value [expr {$check_mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]

  # The numbers at SS showed that the model's setup and hold tables hold the 5% derates
  # (flat without them gave 15 to 29 ps more slack) but no uncertainty, and that its
  # clock-to-output tables hold no derate (5% under the flat arrivals). So both sides
  # get the uncertainty, and the model's delay arcs are derated here as a top would,
  # which leaves its checks alone.
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05

} else {
  error "model check: MODEL_CHECK_SIDE must be flat or model, not $side"
}

# Boundary of both sessions
# Every output table of the model starts its load index at the pin's own
# capacitance, which the timer adds to the port load, so a load of 0 fF lies
# on the index of every output. Slews of 40 ps at the clocks and 20 ps at the
# data lie on every index too.
set clock_slew 40
set data_slew 20
set output_load 0
set_propagated_clock [all_clocks]
set_input_transition $clock_slew [get_ports [dict keys $compared_ports]]
set_load $output_load [all_outputs]

set compared {}
dict for {clock patterns} $compared_ports {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
      set_input_transition $data_slew $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend compared [list $name $direction $clock]
  }
}

# Parasitics after every load is set, because a load set after the read is
# timed wrongly until the next read
if {$side eq "flat"} {
  read_spef $::env(MODEL_CHECK_SPEF)
}

# Arcs
# Inputs give the worst setup and hold slack, outputs the late and early
# arrival, each for a rising and a falling port.
proc picoseconds {seconds} {
  return [format %.2f [expr {1e12 * $seconds}]]
}

set table [open $table_path w]
set arcs 0
foreach entry [lsort -index 0 $compared] {
  lassign $entry name direction clock
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set checks {setup max hold min}
    } else {
      set checks {late max early min}
    }
    foreach {check delay} $checks {
      if {$direction eq "input"} {
        set path_ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay]
      } else {
        set path_ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay $delay]
      }
      if {![llength $path_ends]} {
        puts $table "arc $side $check_mode $check_corner $name $check $edge none $clock -"
        continue
      }
      set worst [lindex $path_ends 0]
      foreach path_end $path_ends {
        if {$direction eq "input" && [$path_end slack] < [$worst slack]} {
          set worst $path_end
        } elseif {$check eq "late" && [$path_end data_arrival_time] > [$worst data_arrival_time]} {
          set worst $path_end
        } elseif {$check eq "early" && [$path_end data_arrival_time] < [$worst data_arrival_time]} {
          set worst $path_end
        }
      }
      if {$direction eq "input"} {
        set value [picoseconds [$worst slack]]
        set other_clock [get_name [$worst target_clk]]
      } else {
        set value [picoseconds [$worst data_arrival_time]]
        set other_clock [get_name [$worst source_clk]]
      }
      puts $table "arc $side $check_mode $check_corner $name $check $edge $value $clock $other_clock"
      incr arcs
    }
  }
}
puts $table "end $side $check_mode $check_corner [llength $compared] ports"
close $table
puts "model check: $side $check_mode $check_corner, [llength $compared] ports, $arcs arcs timed"
