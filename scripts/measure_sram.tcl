# SRAM clock arrival against the register mean, and the worst register paths into and out
# of each SRAM. Port paths are left to sign-off, since their budgets follow the tree.

# Placed timing has ideal clocks, with each SRAM clock pin at the tree's aimed lead as latency,
# so that placed and routed slacks into and out of each macro can stand side by side.
if {$::env(MEASURE_STAGE) ne "repair"} {
  set require_tree 1
}
source [file join [file dirname [info script]] measure_setup.tcl]
if {!$tree} {
  source [file join [file dirname [info script]] .. flow sram_lead.tcl]
  set_sram_leads
}

proc arrival_ps {pin} {
  # ideal clocks: the registers at 0 and each SRAM clock pin at its lead
  if {!$::tree} {
    return [expr {[dict exists $::sram_pins [get_full_name $pin]] ? -$::sram_lead : 0.0}]
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    puts "sram: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return [expr {1e12 * [$path arrival]}]
}

proc slack_ps {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Register means per clock, SRAM pins left out
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [string map {\\ {}} [$inst getName]]
  }
}
set sram_pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
    dict set sram_pins [get_full_name $pin] 1
  }
}
set means {}
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[lsearch -exact $srams [get_name [$pin instance]]] >= 0} { continue }
    set sum [expr {$sum + [arrival_ps $pin]}]
    incr count
  }
  dict set means [get_name $clock] [expr {$sum / $count}]
}

set registers [all_registers]
set out [open $::env(MEASURE_OUT) w]
puts $out "stage,corner,sram,clock_pin,clock,offset_ps,setup_into_ps,setup_from_ps,hold_into_ps"
foreach sram $srams {
  set cell [get_cells $sram]
  set inputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0 && [regexp {clk$} [get_name $pin]]} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  if {[llength $clock_pins] == 0 || [llength $inputs] == 0} {
    puts "sram: $sram has no clock or data pins in the timer"
    exit 1
  }
  set into [slack_ps [find_timing_paths -path_delay max -from $registers -to $inputs]]
  set from [slack_ps [find_timing_paths -path_delay max -from $cell -to $registers]]
  set hold [slack_ps [find_timing_paths -path_delay min -from $registers -to $inputs]]
  foreach pin $clock_pins {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set offset [expr {[arrival_ps $pin] - [dict get $means $clock]}]
    puts $out [format "%s,%s,%s,%s,%s,%.1f,%s,%s,%s" $stage $corner $sram [get_name $pin] $clock $offset $into $from $hold]
    puts [format "sram: %-36s %-5s %-8s %+6.1f ps from the register mean, setup into %s, out of %s, hold into %s ps" \
      $sram [get_name $pin] $clock $offset $into $from $hold]
  }
}
close $out
