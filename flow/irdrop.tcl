source [file join [file dirname [info script]] setup.tcl]
read_constraints

# Sign-off's sheet resistance for the two top layers, which the kit leaves out
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

set supply 0.7
set limit_pct 3.0
set_pdnsim_net_voltage -net VDD -voltage $supply -corner [[sta::cmd_corner] name]
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner [[sta::cmd_corner] name]

# Macro power
# Each macro draws its Liberty power plus the figure that the specification adds
# to it. Liberty's share is mostly clock power, so the assumed activity barely
# moves it, and it was 3 to 6 mW a macro in the workload (as much as the added
# figure or more).
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram_256x64 { set added 3.0e-3 }
    fakeregfile_* { set added 2.0e-3 }
    default { continue }
  }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
  set power [expr {$liberty + $added}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}

# Logic estimate
# The logic is not placed yet, so its power is spread evenly over the tap
# cells, which stand on a regular grid in every row. The estimate is the
# larger of the library's figure at 20% activity and 1 W/mm2 of core.
set groups [sta::design_power $corner]
set library_power [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
set core [$block getCoreArea]
set core_mm2 [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) * 1e-6}]
set density_power [expr {1.0 * $core_mm2}]
set logic_power [expr {max($library_power, $density_power)}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [string match TAP_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set tap_power [expr {$logic_power / [llength $taps]}]
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power $tap_power
}
puts [format "drop: macros %.1f mW, logic %.1f mW (library %.1f mW, density %.1f mW) over %d taps" \
  [expr {1e3 * $macro_power}] [expr {1e3 * $logic_power}] [expr {1e3 * $library_power}] \
  [expr {1e3 * $density_power}] [llength $taps]]

# Bumps
# Each rail has a bump every 50 um, VSS offset by half a pitch in both
# directions. A bump is a 16 um pad on M9, fed at points every 2 um along
# each of the rail's M9 straps under the pad.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set m9 [[$block getTech] findLayer M9]

proc rail_straps {net_name layer} {
  set straps {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      lappend straps [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $straps
}

set results {}
foreach {net offset voltage} [list VDD [expr {$bump_pitch / 2}] $supply VSS 0.0 0.0] {
  set source_file $pnr_dir/irdrop_$net.src
  set out [open $source_file w]
  set straps [rail_straps $net $m9]
  set points 0
  set pads 0
  for {set bump_x $offset} {$bump_x < $die_width + $pad_size / 2} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $offset} {$bump_y < $die_height + $pad_size / 2} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set pad_points 0
      foreach strap $straps {
        lassign $strap x y_low y_high
        if {abs($x - $bump_x) > $pad_size / 2} { continue }
        set low [expr {max($bump_y - $pad_size / 2, $y_low)}]
        set high [expr {min($bump_y + $pad_size / 2, $y_high)}]
        for {set y $low} {$y <= $high} {set y [expr {$y + $point_step}]} {
          puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y 1.0 $voltage]
          incr pad_points
        }
      }
      if {$pad_points > 0} {
        incr pads
        incr points $pad_points
      }
    }
  }
  close $out
  puts "drop: $net fed from $pads pads, $points points"

  set voltage_file $pnr_dir/irdrop_$net.voltage.csv
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file -error_file $pnr_dir/irdrop_$net.error
  lappend results $net $voltage_file
}

# Worst drop per rail from the node voltages
set misses 0
foreach {net voltage_file} $results {
  set worst 0.0
  set in [open $voltage_file]
  gets $in
  while {[gets $in line] >= 0} {
    set value [lindex [split $line ,] 5]
    set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
    set worst [expr {max($worst, $drop)}]
  }
  close $in
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_pct ? "meets" : "misses"}]
  puts [format "drop: %s worst %.2f mV, %.2f%% of %.2f V, %s the %.1f%% limit" $net [expr {1e3 * $worst}] $percent $supply $verdict $limit_pct]
  if {$percent > $limit_pct} {
    incr misses
  }
}
if {$misses > 0} {
  error "static drop over the limit on $misses rail(s)"
}
