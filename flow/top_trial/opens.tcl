# Open nets of the routed trial column, found in its extracted parasitics

set trial_dir $::env(TOP_TRIAL_DIR)
set spef_path [expr {[info exists ::env(TOP_TRIAL_SPEF)] ? $::env(TOP_TRIAL_SPEF) : "$trial_dir/smr_top.spef"}]
read_db $trial_dir/smr_top.odb
set block [ord::get_db_block]

# Pins of every routed net, as the parasitics name them
set layout_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  if {[llength $pins] >= 2} {
    dict set layout_pins [$net getName] [lsort $pins]
  }
}

proc find_root {name} {
  upvar 1 parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

proc real_name {reference} {
  set name [expr {[dict exists $::names $reference] ? [dict get $::names $reference] : $reference}]
  return [string map {\\ {}} $name]
}

# Each net's pins must form one piece through the resistors of its parasitics
set names [dict create]
set section ""
set net_name ""
set nets 0
set faults 0
set block_pins 0
set handle [open $spef_path]
foreach line [split [read $handle] \n] {
  set words [regexp -inline -all {\S+} $line]
  set key [lindex $words 0]
  if {$section eq "names" && [string match {\*[0-9]*} $key]} {
    dict set names $key [lindex $words 1]
    continue
  }
  switch -glob -- $key {
    *NAME_MAP { set section names }
    *PORTS - *POWER_NETS - *GROUND_NETS { set section other }
    *D_NET {
      set net_name [real_name [lindex $words 1]]
      array unset parent
      set net_pins {}
      set section net
      incr nets
    }
    *CONN { set section conn }
    *CAP { set section cap }
    *RES { set section res }
    *I - *P {
      if {$section eq "conn"} {
        set node [lindex $words 1]
        set parent($node) $node
        lassign [split $node :] reference pin
        set pin_name [expr {$pin eq "" ? [real_name $reference] : "[real_name $reference]:[string map {\\ {}} $pin]"}]
        lappend net_pins [list $node $pin_name]
        if {[string match u_smr\[0-9\]:* $pin_name]} {
          incr block_pins
        }
      }
    }
    *END {
      set roots [lsort -unique [lmap pin $net_pins { find_root [lindex $pin 0] }]]
      if {[llength $roots] > 1} {
        puts "top_trial: FAULT net $net_name is open, its pins lie in [llength $roots] pieces"
        incr faults
      }
      if {[dict exists $layout_pins $net_name]} {
        set spef_names [lsort [lmap pin $net_pins { lindex $pin 1 }]]
        if {$spef_names ne [dict get $layout_pins $net_name]} {
          puts "top_trial: FAULT net $net_name has pins [dict get $layout_pins $net_name], its parasitics $spef_names"
          incr faults
        }
        dict unset layout_pins $net_name
      }
      set net_name ""
      set section other
    }
    default {
      if {$section eq "res" && [llength $words] == 4} {
        lassign $words id from to value
        foreach node [list $from $to] {
          if {![info exists parent($node)]} {
            set parent($node) $node
          }
        }
        set parent([find_root $from]) [find_root $to]
      }
    }
  }
}
close $handle

foreach name [dict keys $layout_pins] {
  puts "top_trial: FAULT net $name has no parasitics"
  incr faults
}
puts "top_trial: $nets nets in the parasitics, $block_pins block pins among their pins, $faults open or missing"
if {$faults || $nets == 0} {
  puts "top_trial: FAIL opens"
  exit 1
}
puts "top_trial: PASS opens"
