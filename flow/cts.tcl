source [file join [file dirname [info script]] corners.tcl]
read_constraints 0

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a macro tree of their own, which clocks
# them about 150 ps ahead of their flops. We take their clock pins off before
# the tree is built and hang them on the register tree after.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off their nets"

# Trees
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 50

# Leaf nets below a net, through the tree's buffers only, so that no SRAM lands
# behind a clock gate that its flops do not share
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
        }
      }
    } elseif {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# SRAM clock buffers
# An SRAM clock pin loads 25 fF, as much as 70 flops, so it cannot share a leaf
# buffer. Each SRAM gets a buffer of its own on the net that feeds the nearest
# leaf buffer, which puts its pins at the depth and about the latency of the
# flops around it.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set groups {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  dict lappend groups [list [[$iterm getInst] getName] $net_name] $iterm
}
set count 0
dict for {key iterms} $groups {
  lassign $key inst_name net_name
  set root [$block findNet $net_name]
  lassign [iterm_point [lindex $iterms 0]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} { continue }
    lassign [iterm_point $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set feed $root
  } else {
    set feed [[[$best getInst] findITerm A] getNet]
  }
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$count]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on clkbuf_sram_%d, fed from %s (%s)" $inst_name $count [$feed getName] $net_name]
  incr count
}

global_connect
detailed_placement

# SRAM clock buffers and their branches against the register mean
# A buffer on the feed of the nearest leaf still clocks some SRAMs up to 40 ps
# after the registers, where it drives two clock pins and a wire along the macro
# edge. Each buffer takes the size and the feed (that net or the one a tree level
# above it) whose estimated arrival at its SRAM pins lies nearest the mean arrival
# at its clock's registers. All buffers take each choice together, so that a
# choice costs one estimate.
#
# The tree builder sized its buffers without these loads. One BUFx4 that took six
# SRAM buffers and their wires made its 150 registers 40 to 60 ps late, which
# set the skew of core_clk and the window of the port registers. So every tree
# buffer that feeds an SRAM buffer is then sized again, to bring the registers
# below it back to their clock's mean, and the SRAM buffers are chosen once more
# against the new tree. Arrivals are the late ones at the slow corner, as skew
# is measured.
set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc sram_pins {index} {
  return [get_pins -of_objects [get_nets clknet_sram_$index] -filter "direction == input"]
}

set sram_pin_names {}
for {set index 0} {$index < $count} {incr index} {
  foreach pin [sram_pins $index] {
    dict set sram_pin_names [get_full_name $pin] 1
  }
}

proc register_means {} {
  set means {}
  foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      if {![dict exists $::sram_pin_names [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    dict set means [get_name $clock] [mean_arrival $pins]
  }
  return $means
}

# Feeds: the leaf's input net and, through a tree buffer, the net above it
set feeds {}
for {set index 0} {$index < $count} {incr index} {
  set buffer [$block findInst clkbuf_sram_$index]
  set feed [[$buffer findITerm A] getNet]
  set above $feed
  set driver [net_driver $feed]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set above [[[$driver getInst] findITerm A] getNet]
  }
  lappend feeds [list $feed $above]
}

proc set_sram_buffer {index master feed} {
  set buffer [[ord::get_db_block] findInst clkbuf_sram_$index]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
}

set buffer_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc choose_sram_buffers {} {
  global count feeds buffer_masters
  set means [register_means]
  set best {}
  foreach level {0 1} {
    foreach master $buffer_masters {
      for {set index 0} {$index < $count} {incr index} {
        set_sram_buffer $index $master [lindex $feeds $index $level]
      }
      estimate_parasitics -placement
      for {set index 0} {$index < $count} {incr index} {
        set pins [sram_pins $index]
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        set error [expr {abs([mean_arrival $pins] - [dict get $means $clock])}]
        if {![dict exists $best $index] || $error < [lindex [dict get $best $index] 0]} {
          dict set best $index [list $error $master $level $clock]
        }
      }
    }
  }
  dict for {index choice} $best {
    lassign $choice error master level clock
    set_sram_buffer $index $master [lindex $feeds $index $level]
  }
  estimate_parasitics -placement
  set means [register_means]
  dict for {index choice} $best {
    lassign $choice error master level clock
    puts [format "cts: clkbuf_sram_%d %s on feed level %d, %+.1f ps against the %s register mean of %.1f ps" \
      $index $master $level [expr {[mean_arrival [sram_pins $index]] - [dict get $means $clock]}] \
      $clock [dict get $means $clock]]
  }
}

# Register clock pins below a net, through tree buffers and clock gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match clkbuf_sram_* [$inst getName]]} { continue }
    if {[string match BUF* $name] || [string match ICG* $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[registers_below [$out getNet]]
        }
      }
    } elseif {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc size_branch_drivers {} {
  global count buffer_masters
  set drivers {}
  for {set index 0} {$index < $count} {incr index} {
    set feed [[[[ord::get_db_block] findInst clkbuf_sram_$index] findITerm A] getNet]
    set driver [net_driver $feed]
    if {$driver eq ""} { continue }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set registers [registers_below $feed]
    if {[llength $registers] == 0} { continue }
    dict set drivers [$inst getName] [list $inst $registers [[$inst getMaster] getName]]
  }
  set means [register_means]
  set best {}
  foreach master $buffer_masters {
    dict for {name entry} $drivers {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    dict for {name entry} $drivers {
      lassign $entry inst registers
      set clock [get_name [lindex [get_property [lindex $registers 0] clocks] 0]]
      set error [expr {abs([mean_arrival $registers] - [dict get $means $clock])}]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
        dict set best $name [list $error $master $clock]
      }
    }
  }
  dict for {name entry} $drivers {
    [lindex $entry 0] swapMaster [[ord::get_db] findMaster [lindex [dict get $best $name] 1]]
  }
  estimate_parasitics -placement
  dict for {name entry} $drivers {
    lassign $entry inst registers old
    lassign [dict get $best $name] error master clock
    puts [format "cts: %s %s to %s, %d registers below %+.1f ps from the %s mean" $name $old $master \
      [llength $registers] [expr {[mean_arrival $registers] - [dict get $means $clock]}] $clock]
  }
}

choose_sram_buffers
size_branch_drivers
choose_sram_buffers

# Legal places for the tree's buffers, then the tree as built
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

save_stage cts
