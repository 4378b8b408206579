# Floorplan, pin, macro, scan and layer rules on the placed layout

set platform $::env(PLATFORM_DIR)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def $::env(CHECK_PLACED_DEF)
set flow_dir [file join [file dirname [info script]] .. flow]
set misses 0
set checks 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS: $text"
}

proc pass {text} {
  puts "ok: $text"
}

proc check {condition text} {
  global checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    miss $text
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc load_def {path} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $path
}

foreach path [list $floorplan_def $placed_def] {
  if {![file exists $path]} {
    puts "MISS: no file $path"
    exit 1
  }
}

# Utilization and aspect at the floorplan
# The floorplan DEF is read as text, since one session holds one layout.
# The core is the bounding box of its rows.
proc master_sizes {} {
  global platform
  set sizes {}
  foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
      [lmap macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {string cat $platform/lef/$macro.lef}]] {
    set in [open $lef]
    set master ""
    while {[gets $in line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
        set master $name
      } elseif {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
        dict set sizes $master [expr {$width * $height}]
        set master ""
      }
    }
    close $in
  }
  return $sizes
}

set sizes [master_sizes]
set in [open $floorplan_def]
set text [read $in]
close $in
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
set row_x1 1e12
set row_y1 1e12
set row_x2 -1e12
set row_y2 -1e12
foreach {match x y orient count_x count_y step_x step_y} [regexp -all -inline {ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)} $text] {
  set row_x1 [expr {min($row_x1, $x)}]
  set row_y1 [expr {min($row_y1, $y)}]
  set row_x2 [expr {max($row_x2, $x + $count_x * $step_x)}]
  set row_y2 [expr {max($row_y2, $y + 270 * $def_units / 1000)}]
}
set core_width [expr {double($row_x2 - $row_x1) / $def_units}]
set core_height [expr {double($row_y2 - $row_y1) / $def_units}]
set used 0.0
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
foreach {match master} [regexp -all -inline {\n\s*- \S+ (\S+)} $components] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} { continue }
  if {![dict exists $sizes $master]} {
    miss "no LEF size for $master"
    continue
  }
  set used [expr {$used + [dict get $sizes $master]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
# 56% set the outline at RTL freeze, and the outline stays. The 1,250 MHz grade's
# 3,900 um2 of cells after routing allow 58% at the floorplan.
check {$utilization <= 58.0} [format "utilization at the floorplan %.1f%% (at most 58%%)" $utilization]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - 2.0) <= 0.1} [format "core %.2f x %.2f um, aspect %.2f (2.0 +/- 0.1)" $core_width $core_height $aspect]

# The outline frozen at RTL freeze (specification, Outline)
set frozen_core {180.63 90.18}
set frozen_die {184.95 94.50}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x1 die_y1 die_x2 die_y2]} {
  miss "no die area in $floorplan_def"
  set die_x1 0
  set die_y1 0
  set die_x2 0
  set die_y2 0
}
set die_width [expr {double($die_x2 - $die_x1) / $def_units}]
set die_height [expr {double($die_y2 - $die_y1) / $def_units}]
check {abs($core_width - [lindex $frozen_core 0]) < 0.0005 && abs($core_height - [lindex $frozen_core 1]) < 0.0005} \
  [format "core %.3f x %.3f um, frozen at %s x %s" $core_width $core_height {*}$frozen_core]
check {abs($die_width - [lindex $frozen_die 0]) < 0.0005 && abs($die_height - [lindex $frozen_die 1]) < 0.0005} \
  [format "die %.3f x %.3f um, frozen at %s x %s" $die_width $die_height {*}$frozen_die]

# Placed layout
load_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros: count, edge, orientation and lane order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 14} "[llength $macros] macros (14)"

proc macros_of {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pins of every SRAM lie on the left edge of its view, so R0 and MX face west
# and MY and R180 face east.
proc pin_edge {inst} {
  if {[$inst getOrient] in {R0 MX}} {
    return west
  }
  return east
}

# Each lane slice has its two macros on the south edge with both pin edges
# facing the slice logic between them, and the slices run west to east.
set replay [macros_of fakeram_256x64 u_replay*]
check {[llength $replay] == 4} "four replay banks"
set previous_x -1
for {set lane 0} {$lane < 4} {incr lane} {
  set buffer [macros_of fakeregfile_64x64 u_lane${lane}*]
  set bank [lindex $replay $lane]
  if {[llength $buffer] != 1 || $bank eq ""} {
    miss "lane $lane macros not found"
    continue
  }
  set box [$buffer getBBox]
  set bank_box [$bank getBBox]
  check {[$box yMin] == [$core yMin] && [$bank_box yMin] == [$core yMin]} "lane $lane macros stand on the south core edge"
  if {[$bank_box xMax] <= [$box xMin]} {
    lassign [list $bank $buffer] west_macro east_macro
  } else {
    lassign [list $buffer $bank] west_macro east_macro
  }
  set west_box [$west_macro getBBox]
  set east_box [$east_macro getBBox]
  check {[pin_edge $west_macro] eq "east" && [pin_edge $east_macro] eq "west" && [$west_box xMax] < [$east_box xMin]} \
    "lane $lane macros face the slice logic ([$west_macro getOrient] west, [$east_macro getOrient] east)"
  if {$lane > 0} {
    check {[$west_box xMin] >= $previous_x} "lane $lane slice east of lane [expr {$lane - 1}]"
  }
  set previous_x [$east_box xMax]
}

# Channels: macros that face each other across a gap leave at least 14 um,
# and macros that touch meet at pinless backs. The floorplan moves each macro
# by up to two M5 pitches to put its pins between tracks and open its back, so
# backs under 0.1 um apart count as touching.
set closed_gap 0.1
set channel_misses 0
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set gap ""
    if {$gap_x < 0 && $gap_y >= 0} {
      set gap $gap_y
    } elseif {$gap_y < 0 && $gap_x >= 0} {
      set gap $gap_x
    }
    if {$gap eq ""} { continue }
    if {$gap > $closed_gap && $gap < 14.0} {
      incr channel_misses
      puts [format "  channel of %.2f um between %s and %s" $gap [$first getName] [$second getName]]
    } elseif {$gap <= $closed_gap && $gap_y < 0} {
      set west [expr {[$a xMin] < [$b xMin] ? $first : $second}]
      set east [expr {$west eq $first ? $second : $first}]
      if {[pin_edge $west] eq "east" || [pin_edge $east] eq "west"} {
        incr channel_misses
        puts "  [$west getName] and [$east getName] abut at a pin edge"
      }
    }
  }
}
check {$channel_misses == 0} "macro channels at least 14 um or closed by abutted backs ($channel_misses off)"

foreach {name pattern master} {request u_reqq* fakeregfile_128x64 inflight u_inflight* fakeram_256x64 response u_respq* fakeregfile_128x64} {
  set pair [macros_of $master $pattern]
  if {[llength $pair] != 2} {
    miss "$name macros: [llength $pair] of 2"
    continue
  }
  set top_gap [microns [expr {[$core yMax] - [[[lindex $pair 0] getBBox] yMax]}]]
  check {$top_gap < 2.16 + 1e-6} [format "%s macros at the north edge (gap %.2f um)" $name $top_gap]
  set orientations [lsort [list [[lindex $pair 0] getOrient] [[lindex $pair 1] getOrient]]]
  check {$orientations eq {MY R0}} "$name macros back to back ($orientations)"
  set center($name) [[[lindex $pair 0] getBBox] xMin]
}
if {[info exists center(request)] && [info exists center(inflight)] && [info exists center(response)]} {
  check {$center(request) < $center(inflight) && $center(inflight) < $center(response)} "request, in-flight and response macros west to east"
}

# Keep-outs: no standard cell within 2 um of a macro
set halo [expr {round(2.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
check {$intruders == 0} "no standard cell in a macro keep-out ($intruders found)"

# Rows: none under 14 um
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < 14.0} {
    incr short
  }
}
check {$short == 0} "no row segment under 14 um ($short found)"

# Pins: edge, layer and lane order
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  if {$y <= [$die yMin] + $margin} { return south }
  if {$y >= [$die yMax] - $margin} { return north }
  if {$x <= [$die xMin] + $margin} { return west }
  if {$x >= [$die xMax] - $margin} { return east }
  return inside
}

set expected {}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set expected "rx_clk$lane" [list south M5 lane$lane]
  dict set expected "rx_rst_n$lane" [list south M5 lane$lane]
  for {set bit 0} {$bit < 32} {incr bit} {
    dict set expected "rx_data$lane\[$bit\]" [list south M5 lane$lane]
    dict set expected "tx_data\[[expr {32 * $lane + $bit}]\]" [list south M5 lane$lane]
  }
}
dict set expected core_clk {south M5 middle}
dict set expected tx_valid {south M5 middle}
set pin_misses 0
set lane_x {}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $name]
  if {$place eq {}} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr pin_misses
      puts "  $name has no pin"
    }
    continue
  }
  lassign $place x y layer
  set edge [edge_of $x $y]
  if {[dict exists $expected $name]} {
    lassign [dict get $expected $name] want_edge want_layer group
  } elseif {[string match req_* $name]} {
    lassign {north M5 west_half} want_edge want_layer group
  } elseif {[string match resp_* $name]} {
    lassign {north M5 east_half} want_edge want_layer group
  } elseif {[string match ring_* $name]} {
    lassign {west M4 ring} want_edge want_layer group
  } elseif {$name in {core_rst_n test_mode scan_en} || [string match scan_* $name]} {
    lassign {east M4 test} want_edge want_layer group
  } elseif {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } else {
    incr pin_misses
    puts "  $name has no planned edge"
    continue
  }
  if {$edge ne $want_edge || $layer ne $want_layer} {
    incr pin_misses
    puts "  $name on $edge $layer, planned $want_edge $want_layer"
    continue
  }
  if {$group eq "west_half" && $x >= $middle_x} {
    incr pin_misses
    puts "  $name in the east half"
  }
  if {$group eq "east_half" && $x <= $middle_x} {
    incr pin_misses
    puts "  $name in the west half"
  }
  dict lappend lane_x $group $x
}
check {$pin_misses == 0} "every pin on its planned edge and layer ($pin_misses off)"
set order_ok 1
set groups {lane0 lane1 middle lane2 lane3}
for {set index 1} {$index < [llength $groups]} {incr index} {
  set west [lindex $groups [expr {$index - 1}]]
  set east [lindex $groups $index]
  if {![dict exists $lane_x $west] || ![dict exists $lane_x $east]} {
    set order_ok 0
    continue
  }
  if {[tcl::mathfunc::max {*}[dict get $lane_x $west]] >= [tcl::mathfunc::min {*}[dict get $lane_x $east]]} {
    set order_ok 0
    puts "  $west pins reach past $east pins"
  }
}
check {$order_ok} "south pins in lane order, core_clk and tx_valid between lanes 1 and 2"

# Layers: signal pins and wires on M7 and below, M8 and M9 for supplies only
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    incr high_signal
  }
}
foreach bterm [$block getBTerms] {
  set place [pin_place [$bterm getName]]
  if {$place ne {} && [lindex $place 2] in {M8 M9} && [$bterm getSigType] ni {POWER GROUND}} {
    incr high_signal
  }
}
check {$high_signal == 0} "no signal pin or special wire above M7 ($high_signal found)"
set top_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set top_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check {[dict exists $top_layers M8] && [dict exists $top_layers M9]} "supply mesh on M8 and M9"
set layer_settings 0
set layer_misses 0
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set in [open $script]
  set text [read $in]
  close $in
  foreach {match high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-(M\d+)} $text] {
    incr layer_settings
    if {[string range $high 1 end] > 7} {
      incr layer_misses
      puts "  [file tail $script] routes signals up to $high"
    }
  }
  foreach {match high} [regexp -all -inline {set_routing_layers[^\n]*-clock\s+M\d+-(M\d+)} $text] {
    if {[string range $high 1 end] > 7} {
      incr layer_misses
      puts "  [file tail $script] routes clocks up to $high"
    }
  }
}
check {$layer_settings > 0 && $layer_misses == 0} "flow routes signals on M7 and below ($layer_settings settings)"

# Scan chains
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# The next flop of a chain: its SI on this net, or behind buffers and
# inverters that repair put on the net.
proc follow_scan {net} {
  set reached [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$name eq "SI"} {
          return [list $inst $reached]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
              lappend reached [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list "" $reached]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set covered 0
set chain_misses 0
set domain_chains {}
for {set index 0} {$index < 16} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    incr chain_misses
    puts "  chain $index has no scan ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set roots {}
  set last ""
  set ends_at_port 0
  while {$net ne "NULL"} {
    lassign [follow_scan $net] next reached
    if {$next eq ""} {
      foreach reached_net $reached {
        foreach bterm [$reached_net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} {
            set ends_at_port 1
          }
        }
      }
      break
    }
    incr length
    dict set roots [clock_root $next] 1
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > 100000} { break }
  }
  set root_list [dict keys $roots]
  if {$length == 0 || !$ends_at_port} {
    incr chain_misses
    puts "  chain $index broken after $length flops"
  } elseif {[llength $root_list] != 1} {
    incr chain_misses
    puts "  chain $index mixes clocks: $root_list"
  } elseif {[regexp {(^|[./])meta([\[._$]|$)} [string map {\\ {}} [$last getName]]]} {
    incr chain_misses
    puts "  chain $index ends on synchronizer first stage [$last getName]"
  } else {
    dict incr domain_chains [lindex $root_list 0]
    puts "  chain $index: $length flops on [lindex $root_list 0]"
  }
  incr covered $length
}
check {$chain_misses == 0} "16 chains, each from scan_in to scan_out on one clock, none ending on a synchronizer first stage"
check {$covered == $scan_flops} "chains hold all $scan_flops scan flops ($covered stitched)"
set planned {core_clk 11 ring_clk 1 rx_clk0 1 rx_clk1 1 rx_clk2 1 rx_clk3 1}
set domains_ok 1
foreach {root count} $planned {
  if {![dict exists $domain_chains $root] || [dict get $domain_chains $root] != $count} {
    set domains_ok 0
  }
}
check {$domains_ok} "chains per clock: $domain_chains"
set scan_enable [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_enable getITerms]]
check {$direct <= 32} "scan_en drives $direct pins directly (buffered, at most 32)"

puts "check_floorplan: $checks checks, $misses misses"
if {$misses > 0} {
  exit 1
}
exit 0
