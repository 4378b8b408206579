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
# Each macro draws its Liberty power plus the figure that the grade's limits add
# to it. Liberty's share is mostly clock power, so the assumed activity barely
# moves it, and it was 3 to 6 mW a macro in the workload (as much as the added
# figure or more).
set added_mw [dict get {standard {ram 3.0 regfile 2.0} 1250 {ram 3.6 regfile 2.4}} $::env(SMR_GRADE)]
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram_256x64 { set added [expr {1e-3 * [dict get $added_mw ram]}] }
    fakeregfile_* { set added [expr {1e-3 * [dict get $added_mw regfile]}] }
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
puts [format "drop: grade %s, macros %.1f mW (%.1f mW added a 256x64, %.1f mW a register file), logic %.1f mW (library %.1f mW, density %.1f mW) over %d taps" \
  $::env(SMR_GRADE) [expr {1e3 * $macro_power}] [dict get $added_mw ram] [dict get $added_mw regfile] \
  [expr {1e3 * $logic_power}] [expr {1e3 * $library_power}] [expr {1e3 * $density_power}] [llength $taps]]

# Bumps
# Each rail has a bump every 50 um, VSS offset by half a pitch in both
# directions. A bump is a 16 um pad on M9, fed at points every 2 um along
# each of the rail's M9 straps under the pad.
# The column's blocks are numbered from the north, and block 0's lower edge
# lies on a VSS bump row. Block k then sits k x 184.95 um further south, so in
# its own frame the pads move up by (k x 184.95) mod 50 um, which is 0, 34.95,
# 19.90 or 4.85 um (IRDROP_OFFSET). In x every block keeps the base's grid,
# with a VSS pad centred on the west edge.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set bump_offset [expr {double($::env(IRDROP_OFFSET))}]
set run_name [format "%.2f_%s" $bump_offset $::env(SMR_GRADE)]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set m9 [[$block getTech] findLayer M9]
puts [format "drop: run %s, bump offset %.2f um in y, die %.2f x %.2f um" $run_name $bump_offset $die_width $die_height]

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
foreach {net stagger voltage} [list VDD [expr {$bump_pitch / 2}] $supply VSS 0.0 0.0] {
  set source_file $pnr_dir/irdrop_${run_name}_$net.src
  set out [open $source_file w]
  set straps [rail_straps $net $m9]
  set points 0
  set pads 0
  # First pad row that can reach the die, which may lie below it
  set first_y [expr {fmod($stagger + $bump_offset, $bump_pitch)}]
  while {$first_y - $pad_size / 2 > 0.0} {
    set first_y [expr {$first_y - $bump_pitch}]
  }
  for {set bump_x $stagger} {$bump_x < $die_width + $pad_size / 2} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y < $die_height + $pad_size / 2} {set bump_y [expr {$bump_y + $bump_pitch}]} {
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
  puts "drop: $net fed from $pads pads, $points points in $source_file"
  if {$points == 0} {
    error "no $net strap under any bump pad"
  }

  set voltage_file $pnr_dir/irdrop_${run_name}_$net.voltage.csv
  set error_file $pnr_dir/irdrop_${run_name}_$net.error
  file delete $error_file
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file -error_file $error_file
  if {[file exists $error_file] && [file size $error_file] > 0} {
    error "$net grid faults in $error_file"
  }
  lappend results $net $voltage_file
}

# Worst drop per rail
# A node file with no rows, or a row that does not read as a number, stops the
# run before its result line, so the offsets' table reports it as not run.
foreach {net voltage_file} $results {
  set worst 0.0
  set worst_at "no instance"
  set nodes 0
  set in [open $voltage_file]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    lassign $fields inst_name terminal layer x y value
    if {[llength $fields] != 6 || ![string is double -strict $value] || ![string is double -strict $x]
        || ![string is double -strict $y]} {
      close $in
      error "cannot read node '$line' in $voltage_file"
    }
    incr nodes
    set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.2f, %.2f)" $inst_name $x $y]
    }
  }
  close $in
  if {$nodes == 0} {
    error "no node voltages in $voltage_file"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_pct ? "meets" : "misses"}]
  puts [format "drop: %s worst %.2f mV, %.2f%% of %.2f V, %s the %.1f%% limit, at %s" $net [expr {1e3 * $worst}] \
    $percent $supply $verdict $limit_pct $worst_at]
}
puts "drop: run $run_name finished"
