source [file join [file dirname [info script]] setup.tcl]

# Build without spares
# SMR_SPARES=0 passes the database on unchanged, so that a build without the
# groups runs every other stage with the same scripts.
if {[info exists ::env(SMR_SPARES)] && $::env(SMR_SPARES) eq "0"} {
  save_stage spares
  puts "spares: none placed (SMR_SPARES=0)"
  exit
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One group
# The kit has no 2:1 multiplexer, so an AO22 stands for it, with one of the
# group's inverters on the select.
set group_cells {
  sdff SDFHx1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  mux2 AO22x1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  inv_0 INVx2_ASAP7_75t_R
  inv_1 INVx2_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}
set group_size [expr {[dict size $group_cells] - 2}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Registers and cells
set registers {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
  incr cell_count
  if {[regexp {^(SDFH|DFF)} [$master getName]]} {
    lappend registers [center $inst]
  }
}

# Group sites
# Each site is the register farthest from the sites before it, starting from
# the one nearest the core centre. Sites are added until the groups make the
# planned share and every register lies within reach (Euclidean, centre to
# centre).
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set closest 1e18
foreach register $registers {
  lassign $register x y
  if {hypot($x - $core_x, $y - $core_y) < $closest} {
    set closest [expr {hypot($x - $core_x, $y - $core_y)}]
    set next $register
  }
}
set share 0.02
set reach [expr {25.0 * $dbu}]
set planned [expr {int(round($share * $cell_count / $group_size))}]
set nearest [lrepeat [llength $registers] 1e18]
set sites {}
while {1} {
  lappend sites $next
  lassign $next site_x site_y
  set farthest 0
  set updated {}
  foreach register $registers distance $nearest {
    lassign $register x y
    set distance [expr {min($distance, hypot($x - $site_x, $y - $site_y))}]
    lappend updated $distance
    if {$distance > $farthest} {
      set farthest $distance
      set next $register
    }
  }
  set nearest $updated
  if {[llength $sites] >= $planned && $farthest <= $reach} { break }
}

# Free space in the rows
# Every row gets its list of gaps between placed cells, macros and the
# placement blockages beside the macro pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set taken {}
proc take {x1 y1 x2 y2} {
  for {set y [expr {$y1 - $y1 % $::row_height}]} {$y < $y2} {incr y $::row_height} {
    if {![dict exists $::rows_at $y]} { continue }
    foreach row [dict get $::rows_at $y] {
      set box [$row getBBox]
      if {$x2 > [$box xMin] && $x1 < [$box xMax]} {
        dict lappend ::taken $row [list $x1 $x2]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set start [$box xMin]
  set row_gaps {}
  set intervals [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x1 x2
    set end [expr {$x1 - ($x1 - [$box xMin]) % $step}]
    if {$end > $start} {
      lappend row_gaps [list $start $end]
    }
    set x2 [expr {$x2 + (($step - ($x2 - [$box xMin]) % $step) % $step)}]
    set start [expr {max($start, $x2)}]
  }
  if {$start < [$box xMax]} {
    lappend row_gaps [list $start [$box xMax]]
  }
  dict set gaps $row $row_gaps
}

# Nearest free place to a point for a cell of one width, taken from its gap
set window [expr {8 * $dbu}]
proc claim {x y width} {
  set best ""
  set best_cost 1e18
  dict for {row_y rows} $::rows_at {
    set dy [expr {abs($row_y + $::row_height / 2.0 - $y)}]
    if {$dy > $::window} { continue }
    foreach row $rows {
      set step [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set index 0
      foreach gap [dict get $::gaps $row] {
        lassign $gap x1 x2
        if {$x2 - $x1 >= $width} {
          set left [expr {min(max($x - $width / 2.0, $x1), $x2 - $width)}]
          set left [expr {$origin + int(round(($left - $origin) / $step)) * $step}]
          set left [expr {min(max($left, $x1), $x2 - $width)}]
          set cost [expr {hypot($left + $width / 2.0 - $x, $dy)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row $index $left]
          }
        }
        incr index
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a spare cell near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
  }
  lassign $best row index left
  lassign [lindex [dict get $::gaps $row] $index] x1 x2
  dict set ::gaps $row [lreplace [dict get $::gaps $row] $index $index \
    [list $x1 $left] [list [expr {$left + $width}] $x2]]
  return [list $row $left]
}

# Ungated core_clk leaves and their registers
# The groups are placed after the clock tree, and each flop's clock pin joins
# the leaf of the nearest register that no clock gate drives. Placed before the
# tree, the spare cells changed the core_clk tree that the tree builder made,
# as sinks and as cells in its way. That moved the balance between the gated
# and the ungated registers, and the hold repair after the tree by several
# hundred buffers.
proc register_leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[register_leaves $output]
      }
    } elseif {[regexp {^(SDFH|DFF)} $name]} {
      lappend found [list {*}[center $inst] $net]
    }
  }
  return $found
}
set clock_net [[$block findBTerm core_clk] getNet]
set leaf_registers [register_leaves $clock_net]
if {[llength $leaf_registers] == 0 || [llength [lsort -unique [lmap entry $leaf_registers {lindex $entry 2}]]] < 2} {
  error "core_clk has no tree of buffers yet, and the spare groups are placed after it"
}

proc nearest_leaf {x y} {
  set best ""
  set best_distance 0
  foreach entry $::leaf_registers {
    lassign $entry leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Groups
# Every input but the flop's clock is tied by the group's own tie cells, and the
# outputs stay open. The XOR's second input is tied high: with both inputs on
# one net the router joined the two pins inside the cell with an M1 patch over
# a V0, which broke the kit's rule V0.M1.AUX.3 (two spare XORs of the first
# tall layouts).
set spare_count 0
set groups {}
foreach site $sites {
  lassign $site x y
  set group [format %02d [dict size $groups]]
  set members {}
  dict for {kind master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    lassign [claim $x $y [$master getWidth]] row left
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lappend members $inst
  }
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  foreach {tie net} [list [lindex $members end-1] $tie_net [lindex $members end] $high_net] {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
  }
  foreach inst [lrange $members 0 end-2] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [nearest_leaf {*}[center $inst]]
      } elseif {$pin eq "B" && [string match XOR* [[$inst getMaster] getName]]} {
        $iterm connect $high_net
      } else {
        $iterm connect $tie_net
      }
    }
    incr spare_count
  }
  $tie_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  dict set groups $group $members
}
global_connect

# Legal places, then firm
# The groups are firm so that the detailed placement of later stages keeps
# them where their reach was measured. The gates and ties are also kept from
# repair. The flops stay free, as in earlier releases, so that repair treats
# them like the registers on their leaves.
detailed_placement
check_placement -verbose
dict for {group members} $groups {
  foreach inst $members {
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Reach of the groups as placed
set centers {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centers [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set farthest 0.0
foreach register $registers {
  lassign $register x y
  set distance 1e18
  foreach group_center $centers {
    lassign $group_center group_x group_y
    set distance [expr {min($distance, hypot($x - $group_x, $y - $group_y))}]
  }
  set farthest [expr {max($farthest, $distance)}]
}

save_stage spares
puts [format "spares: %d groups, %d cells, farthest register %.1f um from a group" \
  [dict size $groups] $spare_count [expr {$farthest / $dbu}]]
