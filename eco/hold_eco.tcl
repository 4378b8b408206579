# Release 2.1 on a copy of the routed 2.0 database: the substitution patch in spare
# cells, and the hold flop on a core_clk scan chain. No cell is added, moved or resized.

source [file join [file dirname [info script]] .. flow corners.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $pnr_dir/eco_patch.txt w]
proc note {text} {
  puts $::report "eco: $text"
  puts "eco: $text"
}

# Nets whose connections change, for the router and the record
set changed [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$::block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin or net $net_name"
  }
  touch [$iterm getNet]
  touch $net
  $iterm disconnect
  $iterm connect $net
}

# Used spares and their groups' tie nets lose dont_touch, the free ones keep it
set used {}
set stream [open $::env(ECO_USED)]
foreach name [split [string trim [read $stream]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  $inst setDoNotTouch 0
  lappend used $inst
  regexp {^spare_(\d+)_} $name -> group
  [$block findNet spare_${group}_low] setDoNotTouch 0
}
close $stream

source $::env(ECO_PATCH)
note "[llength $used] spare cells used, [dict size $changed] nets changed by the substitution"

# Scan
# The hold flop joins a core_clk chain between two flops whose leaves arrive no
# earlier and no later than its own, as the scan-order stage orders chains by
# falling leaf arrival, because no hold buffer can be added. Among those links the
# one that adds the least wire is taken. Arrivals are the late ones at the slow
# corner on the 2.0 wires, as the scan-order stage took them.
read_spef $::env(ECO_START_SPEF)
read_constraints
read_spef $::env(ECO_START_SPEF)

set flop ""
foreach inst $used {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no spare flop in the patch"
}
proc arrival {inst} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  return [get_property [get_pins $name/CLK] arrival_max_rise]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaf [[$flop findITerm CLK] getNet]
set flop_arrival [arrival $flop]
set tolerance 3.0
set best ""
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} { continue }
  set next [$iterm getInst]
  if {$next eq $flop || [lsearch -exact $used $next] >= 0} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL"} { continue }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} { continue }
  if {![string match *core_clk [[[$driver findITerm CLK] getNet] getName]]} { continue }
  if {![string match *core_clk [[[$next findITerm CLK] getNet] getName]]} { continue }
  set before [arrival $driver]
  set after [arrival $next]
  if {$before < $flop_arrival - $tolerance || $after > $flop_arrival + $tolerance} { continue }
  set added [expr {[distance $driver $flop] + [distance $flop $next] - [distance $driver $next]}]
  if {$best eq "" || $added < [lindex $best 0]} {
    set best [list $added $driver $next $net $before $after]
  }
}
if {$best eq ""} {
  error "no chain link around the hold flop's arrival"
}
lassign $best added previous next link before after
set scan_enable [[$next findITerm SE] getNet]
touch [[$flop findITerm SI] getNet]
touch $link
touch $scan_enable
[$next findITerm SI] disconnect
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $link
[$next findITerm SI] connect [[$flop findITerm QN] getNet]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $scan_enable
note [format "scan: [$flop getName] between [$previous getName] and [$next getName], leaf [$leaf getName], arrivals %.1f, %.1f and %.1f ps, %.1f um more wire" \
  $before $flop_arrival $after [expr {$added / $dbu}]]

set stream [open $pnr_dir/scan_link.txt w]
puts $stream "[$previous getName] [$flop getName] [$next getName]"
close $stream

set stream [open $pnr_dir/route_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
note "[dict size $changed] nets to route"
close $report

save_stage eco_patch
