source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of a flop: walk its clock back through buffers, inverters
# and clock gates to the clock port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($pin eq "CLK" || $pin eq "A")} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set root [clock_root $inst]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
foreach {root flops} $domains {
  puts "scan: domain $root has [llength $flops] flops"
}

# Chains per domain: one for each lane clock and the ring clock, eleven for
# the core clock.
set plan {rx_clk0 1 rx_clk1 1 rx_clk2 1 rx_clk3 1 ring_clk 1 core_clk 11}
foreach root [dict keys $domains] {
  if {![dict exists $plan $root]} {
    error "flops on clock $root fit no chain"
  }
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}

proc by_y {a b} {
  return [expr {[flop_y $a] - [flop_y $b]}]
}

# Order by location: the domain's flops are cut into columns of equal count,
# one column per chain, and each column is walked in 10 um bands, snaking
# east and west, from north to south, since scan_in stands on the north edge
# and scan_out on the south edge.
proc order_column {flops} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach inst [lsort -command by_y $flops] {
    dict lappend rows [expr {[flop_y $inst] / $band}] $inst
  }
  set ordered {}
  set east 1
  foreach key [lsort -integer -decreasing [dict keys $rows]] {
    set row [lsort -command by_x [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

# A chain never ends on a synchronizer's first stage: if it would, the last
# flop that is not one moves to the end. Bus bits carry an escaped bracket
# in the database (meta\[6\]), so the backslashes go before the match.
proc first_stage {inst} {
  return [regexp {(^|[./])meta([\[._$]|$)} [string map {\\ {}} [$inst getName]]]
}

proc fix_chain_end {chain} {
  if {![first_stage [lindex $chain end]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "chain holds only synchronizer first stages"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Lockup latch ahead of each scan_out
# In the column, scan_out meets the next block's scan_in with no cell between,
# and the lane chains of two blocks shift on clocks from different pins. A latch
# that is open while the clock is low holds the last flop's bit until half a
# period after its rising edge. It takes that flop's clock net, so that the tree
# builder puts both on one leaf, and it passes the bit without inversion.
# An AND with scan_en follows it. In functional mode the port then stays low,
# as the RTL ties it, and no path leaves a latch that opens half a cycle late
# against the functional output budget. A buffer drives the port, as on every
# other output.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockup_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc add_lockup {index last} {
  set block [ord::get_db_block]
  set name scan_lockup_$index
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set gate [odb::dbInst_create $block $::lockup_gate_master scan_out_gate_$index]
  set net [odb::dbNet_create $block ${name}_q]
  set gated [odb::dbNet_create $block scan_out_gate_${index}_y]
  set buffer [odb::dbInst_create $block $::port_buffer_master scan_out_buffer_$index]
  set out [odb::dbNet_create $block scan_out_buffer_${index}_y]
  if {$latch eq "NULL" || $gate eq "NULL" || $net eq "NULL" || $gated eq "NULL" || $buffer eq "NULL" || $out eq "NULL"} {
    error "cannot create $name"
  }
  [$latch findITerm D] connect [[$last findITerm QN] getNet]
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[port_net scan_en] getNet]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out
  lassign [$last getLocation] x y
  $latch setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
  $latch setPlacementStatus PLACED
  $gate setLocation [expr {$x + [[$last getMaster] getWidth] + [$::lockup_master getWidth]}] $y
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {$x + [[$last getMaster] getWidth] + [$::lockup_master getWidth] + [$::lockup_gate_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return $out
}

# The scan outputs are tied low in the netlist. Each one is freed from its
# tie and joined to its chain's lockup latch and gate.
proc stitch {index chain} {
  set block [ord::get_db_block]
  set input [[port_net "scan_in\[$index\]"] getNet]
  [[lindex $chain 0] findITerm SI] connect $input
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set net [[$previous findITerm QN] getNet]
    [[lindex $chain $position] findITerm SI] connect $net
  }
  set output [port_net "scan_out\[$index\]"]
  set old_net [$output getNet]
  $output disconnect
  $output connect [add_lockup $index [lindex $chain end]]
  if {$old_net eq "NULL" || [llength [$old_net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
}

set index 0
foreach {root count} $plan {
  if {![dict exists $domains $root]} {
    error "no flops on clock $root"
  }
  set flops [lsort -command by_x [dict get $domains $root]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [fix_chain_end [order_column [lrange $flops $first $last]]]
    stitch $index $chain
    puts "scan: chain $index on $root, [llength $chain] flops, ends on [[lindex $chain end] getName] and scan_lockup_$index"
    incr index
  }
}

# Scan enable tree
# Timing-driven global placement usually buffers scan_en already. Where the
# port still drives more than 32 pins, leaf buffers take the pins of 10 um
# tiles and trunk buffers the leaves of 60 um tiles.
proc buffer_tiles {net tile master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {$tile * $dbu}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" $iterm
  }
  set count 0
  foreach key [dict keys $groups] {
    set loads [dict get $groups $key]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]] > 32} {
  buffer_tiles $scan_enable 10 $buffer_master scan_en_leaf
  buffer_tiles $scan_enable 60 $buffer_master scan_en_trunk
  global_connect
}

proc tree_report {net depth} {
  set loads 0
  set deepest $depth
  set widest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [tree_report [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_depth below_widest
      set deepest [expr {max($deepest, $below_depth)}]
      set widest [expr {max($widest, $below_widest)}]
    }
  }
  return [list $deepest [expr {max($widest, $loads)}]]
}
lassign [tree_report $scan_enable 0] depth widest
puts "scan: scan_en tree $depth buffer levels deep, largest fanout $widest"


save_stage scan_stitch
