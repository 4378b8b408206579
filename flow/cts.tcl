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

# Receive clocks, two levels
# Receive data is timed from the rx_clk pin with a hold of 0, so the whole
# insertion at the capture registers is paid in hold buffers at SS. The tree
# builder gives each lane three levels (110 to 140 ps at SS). Each lane instead
# gets one buffer at its pin and below it one buffer for the capture registers,
# one for the rest of the slice, one for the synchronizer stages that placement
# put by the core, and the clock gate with one buffer behind it. The lane's SRAM is hung on this tree below with the
# other SRAMs.
set rx_pin_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set rx_leaf_masters [list capture [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
  slice [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] far [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]]
set rx_far_distance [expr {30 * [$block getDbUnitsPerMicron]}]

proc tree_below {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [tree_below [[$inst findITerm Y] getNet]] below_sinks below_buffers
      lappend sinks {*}$below_sinks
      lappend buffers {*}$below_buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

proc place_at_centroid {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

# Far synchronizer stages are grouped by place, one buffer a group, since one
# net to stages at both ends of the block gave 61 ps of clock slew at TT
proc far_group {groups x y} {
  set index 0
  foreach group [lsort -dictionary [dict keys $groups far*]] {
    set members [dict get $groups $group]
    if {[llength $members] == 0} { return $group }
    lassign [[[lindex $members 0] getInst] getLocation] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= $::rx_far_distance} { return $group }
    incr index
  }
  return far$index
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc new_clock_buffer {master name input} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

foreach lane {0 1 2 3} {
  set port [$block findBTerm rx_clk$lane]
  set pin_net [$port getNet]
  lassign [tree_below $pin_net] sinks buffers
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }

  # Capture registers, the rest of the slice and the far synchronizer stages
  set groups {capture {} slice {} far {} gate {}}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    if {[string match "u_lane$lane.word*" [[$iterm getInst] getName]]} {
      dict lappend groups capture $iterm
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [median $xs]
  set center_y [median $ys]
  foreach iterm $sinks {
    if {[string match "u_lane$lane.word*" [[$iterm getInst] getName]]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend groups gate $iterm
    } elseif {abs($x - $center_x) + abs($y - $center_y) > $rx_far_distance} {
      dict lappend groups [far_group $groups $x $y] $iterm
    } else {
      dict lappend groups slice $iterm
    }
  }

  # The pin buffer stands at the core's edge next to the pin
  set pin_buffer [new_clock_buffer $rx_pin_master clkbuf_rx${lane}_pin $pin_net]
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$rx_pin_master getWidth])}]
  set buffer_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$rx_pin_master getHeight])}]
  $pin_buffer setLocation $buffer_x $buffer_y
  $pin_buffer setPlacementStatus PLACED
  set trunk [[$pin_buffer findITerm Y] getNet]
  foreach iterm [dict get $groups gate] {
    $iterm disconnect
    $iterm connect $trunk
  }
  dict for {group iterms} $groups {
    if {[llength $iterms] == 0 || $group eq "gate"} { continue }
    set master [dict get $rx_leaf_masters [regsub {\d+$} $group {}]]
    set buffer [new_clock_buffer $master clkbuf_rx${lane}_$group $trunk]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centroid $buffer $iterms
  }
  # The gated branch below the lane's clock gate gets one buffer too
  foreach iterm [dict get $groups gate] {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [tree_below $gated_net] gated_sinks gated_buffers
    foreach buffer $gated_buffers {
      set output [[$buffer findITerm Y] getNet]
      foreach sink [$output getITerms] {
        $sink disconnect
      }
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    set buffer [new_clock_buffer [dict get $rx_leaf_masters slice] clkbuf_rx${lane}_gated $gated_net]
    set net [[$buffer findITerm Y] getNet]
    foreach sink $gated_sinks {
      $sink disconnect
      $sink connect $net
    }
    place_at_centroid $buffer $gated_sinks
    lappend buffers {*}$gated_buffers
  }
  puts "cts: rx_clk$lane on two levels, [llength $buffers] tree buffers taken out,\
    [llength [dict get $groups capture]] capture, [llength [dict get $groups slice]] slice,\
    [llength [concat {*}[dict values [dict filter $groups key far*]]]] far in\
    [llength [lsearch -all -not [dict values [dict filter $groups key far*]] {}]] groups,\
    [llength [dict get $groups gate]] clock gate"
}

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

# Feeds: the leaf's input net and the one above it. A feed higher up loads the
# trunk with the SRAM buffer and its wire, which made every register 50 ps later.
set feed_levels 2
set feeds {}
for {set index 0} {$index < $count} {incr index} {
  set buffer [$block findInst clkbuf_sram_$index]
  set feed [[$buffer findITerm A] getNet]
  set chain [list $feed]
  while {[llength $chain] < $feed_levels} {
    set driver [net_driver $feed]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
    set feed [[[$driver getInst] findITerm A] getNet]
    lappend chain $feed
  }
  lappend feeds $chain
}

proc set_sram_buffer {index master feed} {
  set buffer [[ord::get_db_block] findInst clkbuf_sram_$index]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
}

set buffer_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# SRAM clock arrival on purpose
# An SRAM input holds 50 ps after the clock, 55 with the derate of its typical-only
# view, while a flop's clock-to-output at FF is about 50 ps. With the macro clocked
# at its flops' mean, each input then needs two or three hold buffers at FF. So the
# macros are clocked ahead of the register mean, by sram_early ps late at SS (about
# 0.6 of that at FF), which the setup paths into the macros can spare.
source [file join [file dirname [info script]] sram_lead.tcl]
set sram_early $sram_lead

proc choose_sram_buffers {} {
  global count feeds buffer_masters sram_early
  set means [register_means]
  set best {}
  set levels 0
  foreach chain $feeds {
    set levels [expr {max($levels, [llength $chain])}]
  }
  for {set level 0} {$level < $levels} {incr level} {
    foreach master $buffer_masters {
      for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $feeds $index]
        set_sram_buffer $index $master [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
      }
      estimate_parasitics -placement
      for {set index 0} {$index < $count} {incr index} {
        set pins [sram_pins $index]
        set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
        set target [expr {[dict get $means $clock] - $sram_early}]
        set error [expr {abs([mean_arrival $pins] - $target)}]
        if {![dict exists $best $index] || $error < [lindex [dict get $best $index] 0]} {
          set chain [lindex $feeds $index]
          dict set best $index [list $error $master [expr {min($level, [llength $chain] - 1)}] $clock]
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
    # The root and the trunk set the mean itself
    set clock [lindex [get_property [lindex $registers 0] clocks] 0]
    if {[llength $registers] > [llength [all_registers -clock $clock -clock_pins]] / 4} { continue }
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
