# Trial column of four smr blocks as hard macros: floorplan, grid, placement, trees and routing

set platform $::env(PLATFORM_DIR)
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/smr/handoff"}]
set trial_dir $::env(TOP_TRIAL_DIR)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "top_trial: FAULT $text"
}

# Kit and views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/smr.lef

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $views/smr_ss.lib

set netlist [expr {[info exists ::env(TOP_TRIAL_NETLIST)] ? $::env(TOP_TRIAL_NETLIST) : "$trial_dir/smr_top.v"}]
read_verilog $netlist
link_design smr_top
source [file join [file dirname [info script]] inputs.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source $platform/setRC.tcl

# Outline
# The blocks stand in one column, u_smr0 at the top, each abutting the next, so
# that its south pins touch the north pins of the block below. The column's x is
# a multiple of 0.576 um, a multiple of every routing pitch, so the north and
# south pins (M5, vertical) stand on the top's tracks. The margin leaves room
# for the port registers and their wires, since the blocks are blocked on M1 to M7.
set master [[ord::get_db] findMaster smr]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set instances {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "smr"} {
    lappend instances [$instance getName]
  }
}
set instances [lsort -dictionary $instances]
if {$instances ne {u_smr0 u_smr1 u_smr2 u_smr3}} {
  fault "the top holds blocks {$instances}, not u_smr0 to u_smr3"
}
set block_pitch 0.576
set block_margin [expr {30 * $block_pitch}]
set core_margin 2.16
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $block_margin}]
set die_height [expr {[llength $instances] * $block_height + 2 * $block_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set position [llength $instances]
foreach name $instances {
  incr position -1
  set y [expr {$block_margin + $position * $block_height}]
  place_macro -macro_name $name -location [list $block_margin $y] -orientation R0 -exact
  set instance [$block findInst $name]
  $instance setPlacementStatus FIRM
  # The halo keeps the top's grid and cells 2.16 um off the column, where the
  # 1.6 um straps would come within the 1 um wide-metal spacing of the blocks'
  # 0.6 um supply rings on M8 and M9.
  set halo [expr {round(2.16 * $dbu)}]
  odb::dbBox_create $instance $halo $halo $halo $halo
}
puts [format "top_trial: die %.3f x %.3f um, %d blocks in a column at x %.3f um, R0" \
  $die_width $die_height [llength $instances] $block_margin]

# Abutment
set pitch_dbu [expr {round($block_pitch * $dbu)}]
foreach name $instances {
  if {[lindex [[$block findInst $name] getOrigin] 0] % $pitch_dbu != 0} {
    fault "$name stands off the 0.576 um grid in x"
  }
}
foreach upper [lrange $instances 0 end-1] lower [lrange $instances 1 end] {
  set upper_box [[$block findInst $upper] getBBox]
  set lower_box [[$block findInst $lower] getBBox]
  if {[$upper_box yMin] != [$lower_box yMax] || [$upper_box xMin] != [$lower_box xMin]} {
    fault "$upper does not abut $lower"
  }
}

# M4 tracks by block
# The blocks repeat every 184.95 um, which is no multiple of the 0.048 um M4
# pitch, so the west and east pins of all blocks but the bottom one would stand
# off the die's M4 tracks, where the router finds no access to them. The M4
# tracks across are laid again in one band a block, each in step with the
# block's own M4 pins, the top band reaching the die edge.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set old_grid [$block findTrackGrid $m4]
lassign [$old_grid getGridPatternX 0] x_origin x_count x_step
lassign [$old_grid getGridPatternY 0] y_origin y_count m4_pitch
odb::dbTrackGrid_destroy $old_grid
set m4_offsets {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M4"} {
        lappend m4_offsets [expr {(([$shape yMin] + [$shape yMax]) / 2) % $m4_pitch}]
      }
    }
  }
}
set m4_offsets [lsort -unique -integer $m4_offsets]
if {[llength $m4_offsets] != 1} {
  fault "the block's M4 pins stand at [llength $m4_offsets] offsets from the M4 pitch"
}
set m4_offset [lindex $m4_offsets 0]
set m4_grid [odb::dbTrackGrid_create $block $m4]
$m4_grid addGridPatternX $x_origin $x_count $x_step
set band_low 0
set last_track ""
foreach name [lreverse $instances] {
  set box [[$block findInst $name] getBBox]
  set band_high [expr {$name eq [lindex $instances 0] ? round($die_height * $dbu) : [$box yMax]}]
  set first [expr {[$box yMin] + $m4_offset}]
  set first [expr {$first + int(ceil(($band_low - $first) / double($m4_pitch))) * $m4_pitch}]
  set count [expr {($band_high - 1 - $first) / $m4_pitch + 1}]
  if {$last_track ne "" && $first - $last_track < $m4_pitch} {
    fault "M4 tracks of the band of $name start [expr {($first - $last_track) / double($dbu)}] um above the band below"
  }
  $m4_grid addGridPatternY $first $count $m4_pitch
  set last_track [expr {$first + ($count - 1) * $m4_pitch}]
  set band_low $band_high
}

set top_box [[$block findInst [lindex $instances 0]] getBBox]
set bottom_box [[$block findInst [lindex $instances end]] getBBox]
set column [list [$bottom_box xMin] [$bottom_box yMin] [$top_box xMax] [$top_box yMax]]
lassign $column column_x0 column_y0 column_x1 column_y1

# Shapes of a block pin in die coordinates, as {layer x0 y0 x1 y1}
proc pin_shapes {iterm} {
  lassign [[$iterm getInst] getOrigin] origin_x origin_y
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes [list [[$shape getTechLayer] getName] [expr {[$shape xMin] + $origin_x}] \
        [expr {[$shape yMin] + $origin_y}] [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
    }
  }
  return $shapes
}

# Hops between blocks
# A hop net joins one block's ring or scan output to its partner input in the
# block below. The two pins must meet across the shared edge: the same layer
# and x span, the output's south end on the input's north end.
set hops {}
set hops_met 0
foreach net [$block getNets] {
  array unset shapes
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 2} continue
  if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] || ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} continue
  lappend hops [$net getName]
  foreach iterm $iterms {
    set shapes([$iterm getIoType]) [pin_shapes $iterm]
  }
  if {![info exists shapes(OUTPUT)] || ![info exists shapes(INPUT)]} {
    fault "hop [$net getName] joins no output to an input"
    continue
  }
  if {[llength $shapes(OUTPUT)] != 1 || [llength $shapes(INPUT)] != 1} {
    fault "hop [$net getName] has pins of [llength $shapes(OUTPUT)] and [llength $shapes(INPUT)] shapes"
    continue
  }
  lassign [lindex $shapes(OUTPUT) 0] out_layer out_x0 out_y0 out_x1 out_y1
  lassign [lindex $shapes(INPUT) 0] in_layer in_x0 in_y0 in_x1 in_y1
  if {$out_layer eq $in_layer && $out_x0 == $in_x0 && $out_x1 == $in_x1 && $out_y0 == $in_y1} {
    incr hops_met
  } else {
    fault "hop [$net getName]: pin shapes [lindex $shapes(OUTPUT) 0] and [lindex $shapes(INPUT) 0] do not meet"
  }
}
puts "top_trial: hop nets whose pins meet across the abutted edge: $hops_met of [llength $hops]"
# Three edges, each passing 25 pins
if {[llength $hops] != 75} {
  fault "[llength $hops] hop nets, not 3 x 25"
}

# Top ports
# Each port stands on the die edge straight across from the block pin that it
# feeds, on that pin's track: the ring and scan ports above the first block and
# below the last, the others west or east of their block. A port that feeds
# every block stands beside the pin of u_smr1.
set placed_ports 0
foreach bterm [$block getBTerms] {
  set iterms {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] > 1} {
    set iterms [lmap iterm $iterms { expr {[[$iterm getInst] getName] eq "u_smr1" ? $iterm : [continue]} }]
  }
  if {[llength $iterms] != 1} {
    fault "port [$bterm getName] feeds no block pin that gives it a place"
    continue
  }
  set iterm [lindex $iterms 0]
  set shape [pin_shapes $iterm]
  if {[llength $shape] != 1} {
    fault "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has [llength $shape] shapes"
    continue
  }
  lassign [lindex $shape 0] layer x0 y0 x1 y1
  set width [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {$layer eq "M5"} {
    set y [expr {[[$iterm getInst] getName] eq [lindex $instances 0] ? $die_height - $height / 2 : $height / 2}]
  } elseif {$x0 == $column_x0} {
    set x [expr {$width / 2}]
  } else {
    set x [expr {$die_width - $width / 2}]
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed_ports
}
puts "top_trial: top ports placed across from their block pins: $placed_ports of [llength [$block getBTerms]]"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -halo_width_x 2.16 -halo_width_y 2.16

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 and M9 straps repeat those of the bottom block (1.6 um wide at a 5.4
# um pitch, VSS first), so that the M9 straps lie on the M9 supply pins of every
# block in the column. An offset counts from the core edge to the first strap's centre.
set strap_width 1.6
set strap_pitch 5.4
proc strap_offset {layer} {
  set edges {}
  foreach mpin [[$::master findMTerm VSS] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      if {abs(($layer eq "M9" ? [$shape dx] : [$shape dy]) - round($::strap_width * $::dbu)) > 0} continue
      lappend edges [expr {$layer eq "M9" ? [$shape xMin] : [$shape yMin]}]
    }
  }
  set first_edge [expr {[tcl::mathfunc::min {*}$edges] / double($::dbu)}]
  set first [expr {$::block_margin + $first_edge + $::strap_width / 2 - $::core_margin}]
  return [expr {fmod($first, $::strap_pitch)}]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing 1.0 -pitch $strap_pitch \
  -offset [strap_offset M8] -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing 1.0 -pitch $strap_pitch \
  -offset [strap_offset M9] -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen

proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether two boxes overlap or come nearer than a distance in database units
proc overlaps {a b {distance 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $distance && $bx0 < $ax1 + $distance && $ay0 < $by1 + $distance && $by0 < $ay1 + $distance}]
}
set wide_spacing [expr {round(1.0 * $dbu)}]

# Supply shapes of the blocks by net and layer
foreach name {VDD VSS} {
  foreach layer {M8 M9} {
    set block_shapes($name,$layer) {}
  }
  foreach instance $instances {
    foreach shape [pin_shapes [[$block findInst $instance] findITerm $name]] {
      lassign $shape layer x0 y0 x1 y1
      lappend block_shapes($name,$layer) [list $x0 $y0 $x1 $y1]
    }
  }
}

# M9 straps across the column
# The grid cuts every layer that the blocks use out of its straps. Each M9
# strap cut by the column is joined again across it, overlapping both pieces,
# unless it would touch a block shape of the other net, as it would on the
# blocks' own supply rings. M8 is not joined: the blocks repeat every 184.95 um,
# which is no multiple of the strap pitch, so the top's M8 straps can't lie on
# the M8 pins of all four. Each block's M9 pins carry its supply.
set bridges 0
set bridges_skipped 0
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set net [$block findNet $name]
  set bridge_wire [odb::dbSWire_create $net ROUTED]
  set lines [dict create]
  foreach box [net_boxes $net M9] {
    dict lappend lines [list [lindex $box 0] [lindex $box 2]] $box
  }
  dict for {line pieces} $lines {
    set pieces [lsort -integer -index 1 $pieces]
    foreach before [lrange $pieces 0 end-1] after [lrange $pieces 1 end] {
      set gap_low [lindex $before 3]
      set gap_high [lindex $after 1]
      if {$gap_high <= $column_y0 || $gap_low >= $column_y1} continue
      lassign $line x0 x1
      set bridge [list $x0 [expr {$gap_low - round($strap_width * $dbu)}] \
        $x1 [expr {$gap_high + round($strap_width * $dbu)}]]
      set touches 0
      foreach shape $block_shapes($other,M9) {
        if {[overlaps $bridge $shape $wide_spacing]} {
          set touches 1
          break
        }
      }
      if {$touches} {
        incr bridges_skipped
        continue
      }
      odb::dbSBox_create $bridge_wire [$tech findLayer M9] {*}$bridge STRIPE
      incr bridges
    }
  }
}
puts "top_trial: $bridges M9 straps joined across the column, $bridges_skipped left cut beside the blocks' supply rings"

# Supply pins of the blocks under the top straps
# Every 1.6 um M9 strap of a block's VDD and VSS pins must lie inside a top
# strap of the same net, which joins them by overlap, and no top strap may
# come within the wide-metal spacing of a block shape of the other net.
set landed 0
set strap_shapes 0
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set straps [net_boxes [$block findNet $name] M9]
  foreach shape $block_shapes($name,M9) {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 != round($strap_width * $dbu)} continue
    incr strap_shapes
    set covered 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} {
        set covered 1
        break
      }
    }
    if {$covered} {
      incr landed
    } else {
      fault "$name M9 pin shape at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] has no top strap over it"
    }
  }
  foreach layer {M8 M9} {
    foreach strap [net_boxes [$block findNet $name] $layer] {
      foreach shape $block_shapes($other,$layer) {
        if {[overlaps $strap $shape $wide_spacing]} {
          fault "$name strap on $layer at [lmap value $strap { expr {$value / double($dbu)} }] comes within 1 um of a $other pin shape"
        }
      }
    }
  }
}
puts "top_trial: M9 supply straps of the blocks under a top strap of their net: $landed of $strap_shapes"
if {$strap_shapes == 0} {
  fault "the blocks have no 1.6 um supply straps on M9"
}

# Placement of the port registers
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.6
detailed_placement
check_placement

# Clock trees
# The models' clock tree paths give each block's insertion, which the trees
# balance against the port registers.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]
detailed_placement
check_placement
report_clock_skew

# Supply of every cell and of the blocks
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -error_file $trial_dir/grid_[string tolower $name].rpt} message]} {
    fault "grid check of $name: $message"
  } else {
    puts "top_trial: grid check of $name passed"
  }
}

# Routing
global_route -congestion_report_file $trial_dir/congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $trial_dir/route_drc.rpt -verbose 1

# Router markers and unrouted nets
set marker_report $trial_dir/route_markers.rpt
file delete $marker_report
detailed_route -check_only -output_drc $marker_report
set markers 0
set report_lines 0
if {[file exists $marker_report]} {
  set handle [open $marker_report]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      incr report_lines
    }
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
  }
  close $handle
} else {
  fault "the router wrote no marker report"
}
puts "top_trial: router markers $markers"
if {$markers > 0} {
  fault "$markers router markers, in $marker_report"
} elseif {$report_lines > 0} {
  fault "$marker_report has lines but no marker could be read"
}

set routed_nets 0
set unrouted {}
set hop_wires 0
set hop_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set wire [$net getWire]
  if {[$net getName] in $hops} {
    if {$wire ne "NULL"} {
      incr hop_wires
      incr hop_length [$wire getLength]
    }
    continue
  }
  incr routed_nets
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "top_trial: unrouted nets [llength $unrouted] of $routed_nets"
puts [format "top_trial: hop nets with router wires %d of %d, %.3f um in all" $hop_wires [llength $hops] \
  [expr {$hop_length / double($dbu)}]]
if {[llength $unrouted]} {
  fault "unrouted nets: [lrange $unrouted 0 9]"
}

# Views of the routed top
write_db $trial_dir/smr_top.odb
write_def $trial_dir/smr_top.def
write_verilog -remove_cells {TAPCELL*} $trial_dir/smr_top_routed.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $trial_dir/smr_top.spef

if {[llength $faults]} {
  puts "top_trial: FAIL layout, [llength $faults] faults"
  exit 1
}
puts "top_trial: PASS layout"
