# Checks on a placed database that stop the flow: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supply pins
source [file join [file dirname [info script]] setup.tcl]

set misses 0
proc miss {text} {
  global misses
  puts "gate: MISS $text"
  incr misses
}

# Constraints of one mode a session, so that no clock is defined twice. read_sdc turns a
# pattern that matches nothing into a warning, so every warning is counted from the log.
set mode $::env(GATE_MODE)
set sdc_file [file join [file dirname [info script]] .. constraints smr_$mode.sdc]
if {[info exists ::env(GATE_SDC)]} {
  set sdc_file $::env(GATE_SDC)
}
set log_file $pnr_dir/gate_sdc_$mode.log
sta::redirect_file_begin $log_file
set failed [catch {read_sdc $sdc_file} message]
sta::redirect_file_end
if {$failed} {
  miss "$mode: read_sdc stopped: $message"
}
set handle [open $log_file]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {(WARNING|ERROR|Warning|Error)} $line]} {
    miss "$mode: $line"
  }
}

# Unconstrained endpoints
set log_file $pnr_dir/gate_unconstrained_$mode.log
sta::redirect_file_begin $log_file
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set handle [open $log_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set unconstrained_count 0
foreach line $lines {
  if {[string trim $line] eq ""} { continue }
  incr unconstrained_count
  if {$unconstrained_count <= 20} {
    miss "$mode: setup check: [string trim $line]"
  }
}
puts "gate: $mode: $unconstrained_count lines from the setup check"

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    miss "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "gate: [llength $macros] macros checked"

# Supply pins: every power and ground pin of every instance is on a supply net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 20} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "gate: $open_supply unconnected supply pins"

if {$misses > 0} {
  puts "gate: FAIL, $misses misses"
  exit 1
}
puts "gate: PASS"
