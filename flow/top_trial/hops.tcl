# Hops of the ring or the scan chains between abutted blocks, sourced by timing.tcl on the flat side

# Each hop is timed at the capturing block's input pin. Chain N shifts on clock
# N of the list: the four lanes, the ring, then eleven core chains.
set chain_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
lappend chain_clocks {*}[lrepeat 11 core_clk]
set hops {}
foreach launch [lrange $blocks 0 end-1] capture [lrange $blocks 1 end] {
  if {$mode eq "func"} {
    foreach pin [get_pins "$capture/ring_in_valid $capture/ring_in_data*"] {
      set output [string map {ring_in ring_out} [get_full_name $pin]]
      lappend hops [list $launch $capture $pin [string map [list $capture $launch] $output] ring_clk]
    }
  } else {
    foreach chain [lsort -integer [lmap pin [get_pins $capture/scan_in*] { regsub {.*\[(\d+)\]$} [get_full_name $pin] {\1} }]] {
      set pin [get_pins "$capture/scan_in\[$chain\]"]
      lappend hops [list $launch $capture $pin "$launch/scan_out\[$chain\]" [lindex $chain_clocks $chain]]
    }
  }
}

# Arrivals and delays of pins and edges are in the libraries' unit, ps

# Cell pins that a block's clock pin drives inside the block
proc clock_loads {instance clock_pin} {
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets $instance/$clock_pin] -filter "direction == input"] {
    if {[string match $instance/*/* [get_full_name $load]]} {
      lappend loads $load
    }
  }
  if {![llength $loads]} {
    error "top_trial: no cell behind $instance/$clock_pin"
  }
  return $loads
}

# The clock of a block pin arrives at the first cells behind it, and the same
# cells of every block are taken, so that the difference between two blocks is
# that of their pins. The earliest cell is used.
proc pin_arrival {instance clock_pin} {
  return [tcl::mathfunc::min {*}[lmap load [clock_loads $instance $clock_pin] { get_property $load arrival_max_rise }]]
}

proc top_clock {instance clock_pin} {
  set clocks {}
  foreach load [clock_loads $instance $clock_pin] {
    lappend clocks {*}[lmap clock [get_property $load clocks] { get_name $clock }]
  }
  return [join [lsort -unique $clocks] ,]
}

proc hop_rows {stage} {
  set rows {}
  foreach hop $::hops {
    lassign $hop launch capture pin output clock_pin
    set launch_clock [top_clock $launch $clock_pin]
    set capture_clock [top_clock $capture $clock_pin]
    set fields [list hop [get_full_name $pin] $output $launch_clock $capture_clock]
    foreach {check delay} {setup max hold min} {
      set path [worst_path [list -through $pin -path_delay $delay]]
      if {$path eq ""} {
        lappend fields $check none
        continue
      }
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      if {![string match $launch/* $from] || ![string match $capture/* $to]} {
        lappend ::faults "$stage $check path of [get_full_name $pin] runs from $from to $to"
      }
      set start_clock [get_name [get_property $path startpoint_clock]]
      set end_clock [get_name [get_property $path endpoint_clock]]
      if {$start_clock ne $launch_clock || $end_clock ne $capture_clock} {
        lappend ::faults "$stage $check path of [get_full_name $pin] is clocked by $start_clock and $end_clock"
      }
      lappend fields $check [picoseconds [$path slack]]
      if {$check eq "hold"} {
        lappend fields from $from
      }
    }
    set skew [expr {[pin_arrival $capture $clock_pin] - [pin_arrival $launch $clock_pin]}]
    lappend fields skew [format %.2f $skew]
    lappend rows [list $stage {*}$fields]
  }
  return $rows
}

# Slacks as routed, then with the stated skew between blocks added to every
# clock's uncertainty, so that each check loses it in full
set rows [hop_rows routed]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $stated_skew}] [get_clocks {core_clk smr*_rx_clk*}]
set_clock_uncertainty -setup [expr {$ring_setup_uncertainty + $stated_skew}] [get_clocks ring_clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $stated_skew}] [all_clocks]
lappend rows {*}[hop_rows stated]

# Hold of the scan hops without the lockup latches
# Each scan_out is driven by a lockup latch, open while its clock is low, so
# the last bit of a chain leaves half a cycle after the edge that launched it.
# Without the latch, the bit would leave at once through the latch's D to Q
# delay. The gain is the latch output's earliest arrival less that of its
# input plus that delay, early derate included, and the hold slack without the
# latch is the hop's hold slack less that gain.
set lockups {}
if {$mode eq "shift"} {
  foreach hop $hops {
    lassign $hop launch capture pin output
    set chain [regsub {.*\[(\d+)\]$} $output {\1}]
    set latch "$launch/scan_lockup_$chain"
    if {[get_cells -quiet $latch] eq ""} {
      lappend faults "no lockup latch $latch"
      continue
    }
    set input_arrival ""
    foreach transition {rise fall} {
      set arrival [get_property [get_pins $latch/D] arrival_min_$transition]
      set edge [get_timing_edges -from [get_pins $latch/D] -to [get_pins $latch/Q]]
      set through [expr {$arrival + $early_derate * [get_property $edge delay_min_$transition]}]
      if {$input_arrival eq "" || $through < $input_arrival} {
        set input_arrival $through
      }
    }
    set output_arrival [expr {min([get_property [get_pins $latch/Q] arrival_min_rise], \
      [get_property [get_pins $latch/Q] arrival_min_fall])}]
    lappend lockups [list lockup [get_full_name $pin] $latch gain [format %.2f [expr {$output_arrival - $input_arrival}]]]
  }
}

set table [open $hop_path w]
foreach fault $faults {
  puts $table "fault $fault"
}
foreach row [concat $rows $lockups] {
  puts $table [join $row " "]
}
puts $table "end $mode $corner [llength $hops] hops skew $stated_skew"
close $table
puts "top_trial: $mode $corner, [llength $hops] hops timed, stated skew $stated_skew ps"
