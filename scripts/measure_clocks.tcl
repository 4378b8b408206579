# Clock insertion and skew per domain, one corner

set def_file [file join $::env(PNR_DIR) $::env(MEASURE_STAGE).def]
if {![file exists $def_file]} {
  puts "measure: no clock tree yet, no layout $def_file"
  exit 1
}
set require_tree 1
source [file join [file dirname [info script]] measure_setup.tcl]

set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
set block [ord::get_db_block]

# Sinks: register clock pins and every SRAM pin that a clock reaches, since
# the timer lists only one clock pin of a two-clock SRAM as a register pin.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  set clocked 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set sinks [get_full_name $pin] $pin
      incr clocked
    }
  }
  if {$clocked == 0} {
    puts "clocks: no clock reaches SRAM $name"
    exit 1
  }
}
set sinks [dict values $sinks]

proc arrival_ps {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {1e12 * [$path arrival]}]
}

set domains {}
set unclocked 0
foreach pin $sinks {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $names] != 1} {
    incr unclocked
    puts "clocks: [get_full_name $pin] sees clocks {$names}"
    continue
  }
  dict lappend domains [lindex $names 0] $pin
}
if {$unclocked > 0} {
  puts "clocks: $unclocked sinks without exactly one clock"
  exit 1
}

set max_insertion_ps 350.0
set max_skew_ps 80.0
set misses 0
set out [open $::env(MEASURE_OUT) w]
puts $out "stage,corner,clock,sinks,sram_sinks,insertion_min_ps,insertion_max_ps,skew_ps,earliest,latest"
foreach clock $clocks {
  if {![dict exists $domains $clock]} {
    puts "clocks: no sinks on $clock"
    exit 1
  }
  set early_min 1e9
  set late_min 1e9
  set late_max -1e9
  set sram 0
  foreach pin [dict get $domains $clock] {
    set early [arrival_ps $pin min]
    set late [arrival_ps $pin max]
    if {$early eq "" || $late eq ""} {
      puts "clocks: no arrival at [get_full_name $pin]"
      exit 1
    }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr sram
    }
    set early_min [expr {min($early_min, $early)}]
    if {$late < $late_min} {
      set late_min $late
      set earliest [get_full_name $pin]
    }
    if {$late > $late_max} {
      set late_max $late
      set latest [get_full_name $pin]
    }
  }
  set skew [expr {$late_max - $late_min}]
  set sinks [llength [dict get $domains $clock]]
  puts $out [format "%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%s,%s" $stage $corner $clock \
    $sinks $sram $early_min $late_max $skew $earliest $latest]
  set status met
  if {$late_max > $max_insertion_ps || $skew > $max_skew_ps} {
    set status MISSED
    incr misses
  }
  puts [format "clocks: %-8s %s  %5d sinks (%2d SRAM)  insertion %6.1f to %6.1f ps  skew %5.1f ps  %s" \
    $clock $corner $sinks $sram $early_min $late_max $skew $status]
}
close $out
if {$misses > 0} {
  puts "clocks: $misses domains over $max_insertion_ps ps insertion or $max_skew_ps ps skew at $corner"
  exit 1
}
puts "clocks: PASS at $corner"
