# Leakage of the standard cells at one corner

source [file join [file dirname [info script]] measure_setup.tcl]

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]

# Groups of the power report, each ending in its leakage and total in watts
set leakage {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak total]} {
    dict set leakage $group $leak
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $leakage $group]} {
    puts "leakage: no $group line in the power report"
    exit 1
  }
}
set cells 0.0
foreach group {Sequential Combinational Clock} {
  set cells [expr {$cells + [dict get $leakage $group]}]
}
set out [open $::env(MEASURE_OUT) w]
puts $out "stage,corner,standard_cell_leakage_mw,macro_leakage_mw"
puts $out [format "%s,%s,%.4f,%.4f" $stage $corner [expr {1e3 * $cells}] [expr {1e3 * [dict get $leakage Macro]}]]
close $out
puts [format "leakage: %s at %s, standard cells %.3f mW, macros %.3f mW" $stage $corner \
  [expr {1e3 * $cells}] [expr {1e3 * [dict get $leakage Macro]}]]
