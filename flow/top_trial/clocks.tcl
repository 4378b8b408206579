# Clocks of the trial column, in ps, for the mode that TOP_TRIAL_MODE names (func by default)

source [file join [file dirname [info script]] .. .. constraints grades.sdc]
set mode [expr {[info exists ::env(TOP_TRIAL_MODE)] ? $::env(TOP_TRIAL_MODE) : "func"}]
set lane_clocks [get_ports smr*_rx_clk*]

if {$mode eq "func"} {
  create_clock -name core_clk -period [dict get $grade core] [get_ports core_clk]
  foreach port $lane_clocks {
    create_clock -name [get_name $port] -period [dict get $grade lane] $port
  }
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
  set groups [list -group core_clk -group ring_clk]
  foreach port $lane_clocks {
    lappend groups -group [get_name $port]
  }
  set_clock_groups -asynchronous {*}$groups
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # The tester drives one 100 MHz clock onto every clock port of the column, so
  # all clocks share one waveform and are timed together.
  foreach port [concat [get_ports {core_clk ring_clk}] $lane_clocks] {
    create_clock -name [get_name $port] -period 10000 $port
  }
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  error "top_trial: TOP_TRIAL_MODE must be func or shift, not $mode"
}

# Uncertainty
set setup_uncertainty 28
set ring_setup_uncertainty 100
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {core_clk smr*_rx_clk*}]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Skew between blocks
# The hops are timed a second time with this much more uncertainty on every
# clock, so each check loses it in full. It is the specification's skew within
# one clock domain, and the chip must hold the clock pins of any two blocks of
# the column within it.
set stated_skew [expr {[info exists ::env(TOP_TRIAL_SKEW)] ? $::env(TOP_TRIAL_SKEW) : 80}]

# On-chip variation
set early_derate 0.95
set_timing_derate -early -cell_delay -net_delay $early_derate
set_timing_derate -late -cell_delay -net_delay 1.05
