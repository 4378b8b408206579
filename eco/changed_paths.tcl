# Worst setup and hold at the registers that the ECO changes, on one layout and one corner,
# so that 2.0 and 2.1 can be set side by side. Parasitics are the corner's extracted file.

source [file join [file dirname [info script]] .. flow corners.tcl]
set corner [lindex $corners 0]
read_spef $pnr_dir/final_$corner.spef
read_constraints
read_spef $pnr_dir/final_$corner.spef

# Endpoint groups: the counters, the CTRL read bit, and the flops next to the hold flop
set groups {
  counters {u_regs.counter*/D}
  read_bit1 {u_regs.access_read_data\[1\]*/D}
}
set spare $::env(ECO_HOLD_FLOP)
lappend groups hold_flop [list $spare/D]

set out [open $::env(ECO_PATHS_REPORT) w]
proc worst {pins delay} {
  set path [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    return [list none -]
  }
  return [list [format %.1f [expr {1e12 * [$path slack]}]] [get_full_name [$path startpoint]]]
}
foreach {name pattern} $groups {
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    puts $out "$name $corner no pins"
    continue
  }
  lassign [worst $pins max] setup setup_from
  lassign [worst $pins min] hold hold_from
  puts $out [format "%-10s %s pins %4d  setup %8s ps from %s  hold %8s ps from %s" $name $corner [llength $pins] \
    $setup $setup_from $hold $hold_from]
}
close $out
