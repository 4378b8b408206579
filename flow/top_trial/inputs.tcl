# Every input pin of every block must be on a net that a top port or a cell output drives

set block [ord::get_db_block]
set blocks 0
set checked 0
set open_inputs {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  incr blocks
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr checked
    set pin "[$instance getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_inputs "$pin is not connected"
      continue
    }
    set drivers [llength [lsearch -all -exact [lmap bterm [$net getBTerms] { $bterm getIoType }] INPUT]]
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      lappend open_inputs "$pin is on net [$net getName] with $drivers drivers"
    }
  }
}
foreach text $open_inputs {
  puts "top_trial: FAULT block input $text"
}
puts "top_trial: block inputs driven [expr {$checked - [llength $open_inputs]}] of $checked, in $blocks blocks"
if {$blocks == 0 || [llength $open_inputs]} {
  puts "top_trial: FAIL inputs"
  exit 1
}
