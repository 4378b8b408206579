# Gray pointer buses: source clock pin to first synchronizer D, one corner

source [file join [file dirname [info script]] measure_setup.tcl]

# Flops of one bus bit, matched by name up to the mapped flop suffix
proc bit_flop {bus bit} {
  set pattern "^[string map {. \\.} $bus]\\\[$bit\\\]"
  set found {}
  foreach cell [get_cells -quiet $bus*] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set out [open $::env(MEASURE_OUT) w]
puts $out "stage,corner,bus,bit,source,sink,delay_ps"
set found 0
foreach lane {0 1 2 3} {
  foreach {bus source_name sink_name} [list \
      write_gray$lane u_lane$lane.write_gray u_lane$lane.u_write_gray_sync.meta \
      read_gray$lane u_lane$lane.read_gray u_lane$lane.u_read_gray_sync.meta] {
    for {set bit 0} {$bit < 7} {incr bit} {
      set source [bit_flop $source_name $bit]
      set sink [bit_flop $sink_name $bit]
      if {[llength $source] != 1 || [llength $sink] != 1} {
        puts "measure: $bus bit $bit has [llength $source] source and [llength $sink] sink flops, expected one each"
        exit 1
      }
      set source_clock [get_pins -of_objects $source -filter "name == CLK"]
      set sink_data [get_pins -of_objects $sink -filter "name == D"]
      set path_end [lindex [find_timing_paths -from $source_clock -to $sink_data -path_delay max] 0]
      if {$path_end eq ""} {
        puts "measure: no path from [get_full_name $source_clock] to [get_full_name $sink_data]"
        exit 1
      }
      # Counted from the source clock pin, so the tree's latency stays out
      set delay [expr {1e12 * ([$path_end data_arrival_time] - [$path_end source_clk_latency])}]
      puts $out [format "%s,%s,%s,%d,%s,%s,%.1f" $stage $corner $bus $bit \
        [get_full_name $source] [get_full_name $sink] $delay]
      incr found
    }
  }
}
close $out
puts "measure: $found Gray bits timed"
