source [file join [file dirname [info script]] corners.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
read_timed_constraints placement
enter_shift_mode placement
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SI pins on a net, directly or behind buffers and inverters, each with the
# cells on its way
proc scan_loads {net {cells {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list $inst $cells]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $cells] < 8} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [concat $cells [list $inst]]]
      }
    }
  }
  return $found
}

# Cells between a net and a target net, through buffers and inverters, or "none"
proc path_to {net target {cells {}}} {
  if {$net eq $target} {
    return $cells
  }
  if {[llength $cells] >= 8} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { continue }
    set found [path_to $output $target [concat $cells [list $inst]]]
    if {$found ne "none"} {
      return $found
    }
  }
  return none
}

# Lockup latch that drives a scan_out port through its scan_en gate and the
# buffers and inverters that repair put on the net
proc lockup_of {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on scan_out\[$index\]"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} { break }
    set master [[$driver getMaster] getName]
    if {[string match DLL* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB|AND2)} $master]} { break }
    set net [[$driver findITerm A] getNet]
  }
  error "chain $index has no lockup latch ahead of scan_out"
}

proc pin_of {inst name} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/$name]
  if {$pin eq ""} {
    error "timer has no pin $name of [$inst getName]"
  }
  return $pin
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains as stitched
set chains {}
set stitched {}
set old_cells {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "chain $index has no scan_in port net"
  }
  set net [$port getNet]
  set flops {}
  set head ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      error "chain $index branches into [llength $loads] SI pins after [llength $flops] flops"
    }
    if {[llength $loads] == 0} { break }
    lassign [lindex $loads 0] inst cells
    if {[dict exists $stitched $inst]} {
      error "chain $index meets [$inst getName] a second time"
    }
    dict set stitched $inst $index
    lappend old_cells {*}$cells
    if {$head eq ""} {
      set head [[$inst findITerm SI] getNet]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index stops at [$inst getName], whose QN is open"
    }
  }
  set latch [lockup_of $index]
  set tail [$latch findITerm D]
  set cells [path_to $net [$tail getNet]]
  if {[llength $flops] == 0 || $cells eq "none"} {
    error "chain $index is broken after [llength $flops] flops"
  }
  lappend old_cells {*}$cells
  dict set chains $index [list $flops $head $tail $latch]
}

# Spare flops stay off the chains, since their scan inputs are tied like their
# other inputs until a metal change puts them to use
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $stitched]} {
  error "[expr {$scan_flops - [dict size $stitched]}] of $scan_flops scan flops lie on no chain"
}

# Clock arrival, leaf and place of each flop
# Arrivals are the late ones at the slow corner, as skew is measured.
set arrival {}
set leaf {}
set place {}
dict for {inst index} $stitched {
  dict set arrival $inst [get_property [pin_of $inst CLK] arrival_max_rise]
  dict set leaf $inst [[[$inst findITerm CLK] getNet] getName]
  dict set place $inst [place_of $inst]
}

proc chain_figures {flops} {
  set length 0
  set step ""
  set slack ""
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    set length [expr {$length + [distance [dict get $::place $previous] [dict get $::place $next]]}]
    set rise [expr {[dict get $::arrival $next] - [dict get $::arrival $previous]}]
    if {$step eq "" || $rise > $step} {
      set step $rise
    }
  }
  foreach inst [lrange $flops 1 end] {
    set value [get_property [pin_of $inst SI] slack_min]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  set port_slack [get_property [pin_of [lindex $flops 0] SI] slack_min]
  return [list [expr {double($length) / $::dbu}] $step $slack $port_slack]
}

# A chain never ends on a synchronizer's first stage, as in the stitch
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

# Order: leaves by falling mean arrival, each walked as a nearest-neighbour path
# from where the one before ended. A link then never captures on a later clock
# than it launches on, beyond the spread inside one leaf. Note that the first
# flop is the latest of its chain, so the link from scan_in, which is timed from
# the clock's mean arrival, takes the whole climb and its hold is repaired there.
proc order_chain {flops start} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [dict get $::leaf $inst] $inst
  }
  set means {}
  dict for {name members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $::arrival $inst]}]
    }
    lappend means [list $name [expr {$sum / [llength $members]}]]
  }
  set ordered {}
  set cursor $start
  foreach entry [lsort -real -decreasing -index 1 $means] {
    set remaining [dict get $groups [lindex $entry 0]]
    while {[llength $remaining] > 0} {
      set best 0
      set best_distance ""
      set position 0
      foreach inst $remaining {
        set gap [distance $cursor [dict get $::place $inst]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $position
          set best_distance $gap
        }
        incr position
      }
      set inst [lindex $remaining $best]
      lappend ordered $inst
      set cursor [dict get $::place $inst]
      set remaining [lreplace $remaining $best $best]
    }
  }
  return [fix_chain_end $ordered]
}

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [place_of [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_to {iterm net} {
  if {[$iterm getNet] eq $net} { return }
  $iterm disconnect
  $iterm connect $net
}

# Steps up beyond this are reported
# Arrivals inside one leaf spread by up to about 3 ps. A link between two leaves
# also pays the derate on their own branches, so a larger step would need hold
# buffers or a lock-up latch.
set step_limit 5.0

set before {}
set orders {}
dict for {index entry} $chains {
  lassign $entry flops head tail latch
  dict set before $index [chain_figures $flops]
  dict set orders $index [order_chain $flops [net_source $head]]
}

# Stitch again
# The lockup latch stays last. It moves beside the new last flop and onto that
# flop's leaf net, so that both keep one clock arrival.
set moved 0
dict for {index entry} $chains {
  lassign $entry flops head tail latch
  set chain [dict get $orders $index]
  connect_to [[lindex $chain 0] findITerm SI] $head
  foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    connect_to [$next findITerm SI] [[$previous findITerm QN] getNet]
  }
  set last [lindex $chain end]
  connect_to $tail [[$last findITerm QN] getNet]
  connect_to [$latch findITerm CLK] [[$last findITerm CLK] getNet]
  if {[distance [place_of $latch] [place_of $last]] > 2 * [[$last getMaster] getWidth]} {
    lassign [$last getLocation] x y
    $latch setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    incr moved
  }
}

# Buffers and inverters that served the old links alone
set removed {}
set pending {}
foreach inst $old_cells {
  lappend pending [$inst getName]
}
while {[llength $pending] > 0} {
  set inst [$block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL"} { continue }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} { continue }
  set input [[$inst findITerm A] getNet]
  dict set removed [$inst getName] [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input eq "NULL" || [llength [$input getBTerms]] > 0 || [llength [$input getITerms]] != 1} { continue }
  set driver [[lindex [$input getITerms] 0] getInst]
  if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    lappend pending [$driver getName]
  }
}
dict for {name master} $removed {
  puts "scan_order: $name ($master) served the old links alone and is removed"
}

if {$moved > 0} {
  detailed_placement
  check_placement -verbose
}
puts "scan_order: $moved lockup latches moved beside their new last flop"

# Figures
estimate_parasitics -placement
set total_before 0.0
set total_after 0.0
set steep 0
dict for {index entry} $chains {
  set latch [lindex $entry 3]
  set chain [dict get $orders $index]
  lassign [dict get $before $index] length_before step_before slack_before port_before
  lassign [chain_figures $chain] length_after step_after slack_after port_after
  set clock [get_name [lindex [get_property [pin_of [lindex $chain 0] CLK] clocks] 0]]
  puts [format "scan_order: chain %2d %-8s %4d flops, wire %7.1f -> %7.1f um, step up %5.1f -> %5.1f ps,\
    hold slack %6.1f -> %6.1f ps between flops, %6.1f -> %6.1f ps from scan_in" $index $clock [llength $chain] \
    $length_before $length_after $step_before $step_after $slack_before $slack_after $port_before $port_after]
  set total_before [expr {$total_before + $length_before}]
  set total_after [expr {$total_after + $length_after}]
  foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    set rise [expr {[dict get $arrival $next] - [dict get $arrival $previous]}]
    if {$rise > $step_limit} {
      incr steep
      puts [format "scan_order: chain %d steps up %.1f ps from %s to %s" $index $rise [$previous getName] [$next getName]]
    }
  }
  set last [lindex $chain end]
  set latch_clock [pin_of $latch CLK]
  puts [format "scan_order: chain %2d lockup %s on %s after %s, clock %+.1f ps from the last flop, hold slack %.1f ps at D" \
    $index [$latch getName] [[[$latch findITerm CLK] getNet] getName] [$last getName] \
    [expr {[get_property $latch_clock arrival_max_rise] - [get_property [pin_of $last CLK] arrival_max_rise]}] \
    [get_property [pin_of $latch D] slack_min]]
}
puts [format "scan_order: chain wire %.1f -> %.1f um, %d links step up by more than %.1f ps" \
  $total_before $total_after $steep $step_limit]

save_stage scan_order
