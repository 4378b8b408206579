source [file join [file dirname [info script]] .. flow corners.tcl]
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set patch $::env(ECO_PATCH)
set report [open $pnr_dir/eco_place.txt w]
remove_fillers

array set start_names {}
foreach inst [$block getInsts] {
  set start_names([$inst getName]) 1
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend start_nets [$net getName]
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Edits of the patch
set touched {}
set new_insts {}
set new_flops {}

proc eco_pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return $net
}

proc eco_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc eco_add_gate {name cell args} {
  set master [$::db findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $args {
    eco_connect $inst $pin $net
  }
  lappend ::new_insts $inst
}

# New registers are scan flops of the same drive and threshold, clocked from the tree of
# their synthesized clock
proc eco_add_flop {name cell clock d_net qn_net} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> drive vt]} {
    error "eco: no scan twin for $name ($cell)"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  eco_connect $inst D $d_net
  eco_connect $inst QN $qn_net
  lappend ::new_insts $inst
  lappend ::new_flops [list $inst $clock]
}

proc eco_set_d {inst_name net} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::touched [$old getName] [$net getName]
  lappend ::old_d_nets [$old getName]
}

set old_d_nets {}
source $patch
global_connect
puts $report "eco: [llength $new_insts] cells added by the patch, [llength $new_flops] of them flops"

# Sweep of the gates that drive nothing now
# Registers, clock gates, ties and macros stay; a gate goes once none of its outputs
# has a load, and its inputs are looked at next.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $old_d_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} {
    continue
  }
  set in_use 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} { continue }
    if {[$iterm isOutputSignal] && [has_loads $other]} {
      set in_use 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  if {$in_use} { continue }
  lappend removed [$driver getName]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
      $iterm disconnect
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }
  odb::dbInst_destroy $driver
  lappend touched {*}$inputs
  lappend queue {*}$inputs
}
puts $report "eco: [llength $removed] cells removed"
foreach name [lsort $removed] {
  puts $report "  removed $name"
  unset start_names($name)
}
set start_insts {}
foreach name [array names start_names] {
  lappend start_insts [$block findInst $name]
}

# Placement of the new cells
# Each starts at the mean of the cells it connects to by nets of up to 16 pins, three
# times over so that new cells joined only to new cells follow, and the legalizer moves
# only them.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set positioned {}
for {set round 0} {$round < 5} {incr round} {
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} { continue }
        if {![info exists start_names($name)] && ![info exists positioned($name)]} { continue }
        lassign [inst_center $neighbour] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      set positioned([$inst getName]) 1
    }
  }
}
foreach inst $new_insts {
  if {![info exists positioned([$inst getName])]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setPlacementStatus PLACED
}

# M1 wiring over empty sites, which new cells must not cover
source $::env(ECO_WIRE_BOXES)
set wire_blockages {}
foreach box $m1_wire_boxes {
  lappend wire_blockages [odb::dbBlockage_create $block {*}$box]
}

# New cells keep one site free on either side, because two new cells side by side walled
# in a pin that the router then could not reach
proc legalize_new_cells {} {
  set statuses {}
  set new_names {}
  foreach inst $::start_insts {
    lappend statuses [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst [$::block getInsts] {
    if {![info exists ::start_names([$inst getName])]} {
      lappend new_names [$inst getName]
    }
  }
  set_placement_padding -instances $new_names -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $new_names -left 0 -right 0
  foreach inst $::start_insts status $statuses {
    $inst setPlacementStatus $status
  }
}
legalize_new_cells

# Clock, scan enable and chain of the new flops
# A new flop takes the leaf net of the nearest register of its clock's ungated tree,
# with at most four new sinks a leaf. Its scan enable comes from the nearest flop's
# scan_en leaf.
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set registers {}
foreach inst $start_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

array set leaf_added {}
foreach entry $new_flops {
  lassign $entry flop clock
  set candidates {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match "clknet_leaf_*_$clock" [$net getName]]} { continue }
    lappend candidates [list [distance $flop $register] $register $net]
  }
  if {[llength $candidates] == 0} {
    error "eco: no leaf of $clock for [$flop getName]"
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set name [[lindex $candidate 2] getName]
    if {![info exists leaf_added($name)]} {
      set leaf_added($name) 0
    }
    if {$leaf_added($name) < 4} {
      set chosen $candidate
      incr leaf_added($name)
      break
    }
  }
  lassign $chosen length register leaf
  eco_connect $flop CLK $leaf
  eco_connect $flop SE [[$register findITerm SE] getNet]
  puts $report "eco: [$flop getName] clocked from [$leaf getName] beside [$register getName]"
}

# The new flops join a core_clk chain just ahead of the nearest register of their own
# unit, nearest first. Synchronizer stages are passed over, so that no chain link enters
# a synchronizer.
set unit [lindex [split [[lindex $new_flops 0 0] getName] .] 0]
set xs 0
set ys 0
foreach entry $new_flops {
  lassign [inst_center [lindex $entry 0]] x y
  incr xs $x
  incr ys $y
}
set middle_x [expr {$xs / [llength $new_flops]}]
set middle_y [expr {$ys / [llength $new_flops]}]
set best ""
set best_length 0
foreach register $registers {
  set name [$register getName]
  if {![string match "$unit.*" $name] || [string match "*_sync.*" $name]} { continue }
  set si [[$register findITerm SI] getNet]
  set clk [[$register findITerm CLK] getNet]
  if {$si eq "NULL" || $clk eq "NULL" || ![string match "clknet_leaf_*_core_clk" [$clk getName]]} { continue }
  lassign [inst_center $register] x y
  set length [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best eq "" || $length < $best_length} {
    set best $register
    set best_length $length
  }
}
set chain_in [[$best findITerm SI] getNet]
[$best findITerm SI] disconnect
lappend touched [$chain_in getName]
set remaining {}
foreach entry $new_flops {
  lappend remaining [lindex $entry 0]
}
set previous_net $chain_in
set position [inst_center $best]
set order {}
while {[llength $remaining] > 0} {
  set nearest ""
  foreach flop $remaining {
    lassign [inst_center $flop] x y
    set length [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    if {$nearest eq "" || $length < $nearest_length} {
      set nearest $flop
      set nearest_length $length
    }
  }
  eco_connect $nearest SI $previous_net
  set previous_net [[$nearest findITerm QN] getNet]
  set position [inst_center $nearest]
  lappend order [$nearest getName]
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
}
eco_connect $best SI $previous_net
puts $report "eco: chain ahead of [$best getName]: [join $order { }]"

# Global routes of every net whose pins changed
# Their detailed wires go too, so that the detailed router routes them again.
proc route_touched {} {
  foreach inst [$::block getInsts] {
    if {[info exists ::start_names([$inst getName])]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [[$iterm getNet] getName]
      }
    }
  }
  set ::touched [lsort -unique $::touched]
  foreach name $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
route_touched

# Repair of what the change disturbs
# Every cell of the start and every net that the patch left alone is held, so that only
# the patch's own cells may be sized and only its own nets and the old nets that gained
# loads buffered. What was already held keeps its flag at the end.
set held_insts {}
foreach inst $start_insts {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts [$inst getName]
  }
}
array set touched_names {}
foreach name $touched {
  set touched_names($name) 1
}
set held_nets {}
foreach name $start_nets {
  if {[info exists touched_names($name)]} { continue }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $name
  }
}

# Setup and hold as the 1.1 global-route stage repairs them, with the same margins and
# reasons
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 45
repair_timing -hold -hold_margin 12 -hold_missed_only
enter_shift_mode
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_design
repair_timing -hold -hold_margin 12 -hold_missed_only
legalize_new_cells
foreach blockage $wire_blockages {
  odb::dbBlockage_destroy $blockage
}
route_touched

foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}

set added 0
foreach inst [$block getInsts] {
  if {![info exists start_names([$inst getName])]} {
    incr added
  }
}
puts $report "eco: $added cells added in all, [llength $touched] nets with new routes"

read_constraints
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
close $report
save_stage eco_place
