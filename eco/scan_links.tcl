# Shift hold of the two chain links that the hold flop makes, one corner a session: before
# routing on wires estimated from placement, after it on the extracted file when one is given.

source [file join [file dirname [info script]] .. flow corners.tcl]
if {[info exists ::env(ECO_LINKS_SPEF)]} {
  read_spef $::env(ECO_LINKS_SPEF)
  enter_shift_mode
  read_spef $::env(ECO_LINKS_SPEF)
} else {
  enter_shift_mode
  set_routing_layers -signal M2-M6 -clock M4-M7
  estimate_parasitics -placement
}

set stream [open $pnr_dir/scan_link.txt]
lassign [split [string trim [read $stream]]] previous flop next
close $stream
proc pin_of {name pin} {
  return [get_pins "[string map {[ \\[ ] \\]} $name]/$pin"]
}
set out [open $::env(ECO_LINKS_REPORT) w]
foreach {from to} [list $previous $flop $flop $next] {
  set path [lindex [find_timing_paths -path_delay min -from [pin_of $from CLK] -to [pin_of $to SI]] 0]
  if {$path eq ""} {
    error "no shift path from $from to $to"
  }
  puts $out [format "link %s -> %s: hold %.1f ps" $from $to [expr {1e12 * [$path slack]}]]
}
close $out
