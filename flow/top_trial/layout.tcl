# Trial top with smr as a hard macro: floorplan, grid, placement, trees and routing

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

read_verilog $trial_dir/smr_top.v
link_design smr_top
source [file join [file dirname [info script]] clocks.tcl]
source $platform/setRC.tcl

# Outline
# The block's origin lies on a multiple of 0.576 um, a multiple of every routing
# pitch, so its pins stand on the top's tracks. The margin leaves room for the
# port registers and for wires around the block, which is blocked on M1 to M7.
set master [[ord::get_db] findMaster smr]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set block_pitch 0.576
set block_margin [expr {50 * $block_pitch}]
set core_margin 2.16
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $block_margin}]
set die_height [expr {$block_height + 2 * $block_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_smr -location [list $block_margin $block_margin] -orientation R0 -exact
set block [ord::get_db_block]
set instance [$block findInst u_smr]
$instance setPlacementStatus FIRM
set origin [$instance getOrigin]
foreach coordinate $origin {
  if {$coordinate % round($block_pitch * $dbu) != 0} {
    fault "block origin $origin is off the 0.576 um grid"
  }
}
puts [format "top_trial: die %.3f x %.3f um, u_smr at %.3f %.3f R0" $die_width $die_height $block_margin $block_margin]

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -halo_width_x 2.16 -halo_width_y 2.16

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 and M9 straps repeat those of the block (1.6 um wide at a 5.4 um pitch,
# VSS first) so that over the block they lie on its supply pins. An offset counts
# from the core edge to the first strap's centre.
set strap_width 1.6
set strap_pitch 5.4
proc strap_offset {layer} {
  set edges {}
  foreach mpin [[$::master findMTerm VSS] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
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

# Straps across the block
# The grid cuts every layer that the block uses out of its straps, M8 and M9
# too, though the block has only its supply pins there. Each M8 and M9 strap
# cut by the block is joined again across it, overlapping both pieces.
set tech [[ord::get_db] getTech]
set outline [$instance getBBox]
set bridges 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bridge_wire [odb::dbSWire_create $net ROUTED]
  foreach layer {M8 M9} {
    # Box indices along and across the strap
    if {$layer eq "M9"} {
      lassign {1 3 0 2} low high side_low side_high
      set outline_low [$outline yMin]
      set outline_high [$outline yMax]
    } else {
      lassign {0 2 1 3} low high side_low side_high
      set outline_low [$outline xMin]
      set outline_high [$outline xMax]
    }
    set lines [dict create]
    foreach box [net_boxes $net $layer] {
      dict lappend lines [list [lindex $box $side_low] [lindex $box $side_high]] $box
    }
    dict for {line pieces} $lines {
      set pieces [lsort -integer -index $low $pieces]
      foreach before [lrange $pieces 0 end-1] after [lrange $pieces 1 end] {
        set gap_low [lindex $before $high]
        set gap_high [lindex $after $low]
        if {$gap_high <= $outline_low || $gap_low >= $outline_high} continue
        set from [expr {$gap_low - round($strap_width * $dbu)}]
        set to [expr {$gap_high + round($strap_width * $dbu)}]
        lassign $line side_from side_to
        if {$layer eq "M9"} {
          odb::dbSBox_create $bridge_wire [$tech findLayer M9] $side_from $from $side_to $to STRIPE
        } else {
          odb::dbSBox_create $bridge_wire [$tech findLayer M8] $from $side_from $to $side_to STRIPE
        }
        incr bridges
      }
    }
  }
}
puts "top_trial: $bridges straps joined across u_smr"

# Supply pins of the block under the top straps
# Every M8 and M9 shape of the block's VDD and VSS pins must lie inside a top
# strap of the same net on the same layer, which joins them by overlap.
set landed 0
set pin_shapes 0
lassign $origin origin_x origin_y
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach layer {M8 M9} {
    set straps [net_boxes $net $layer]
    foreach mpin [[[$instance getMaster] findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer} continue
        incr pin_shapes
        set x0 [expr {[$shape xMin] + $origin_x}]
        set y0 [expr {[$shape yMin] + $origin_y}]
        set x1 [expr {[$shape xMax] + $origin_x}]
        set y1 [expr {[$shape yMax] + $origin_y}]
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
          fault "$name pin shape on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] has no top strap over it"
        }
      }
    }
  }
}
puts "top_trial: supply pin shapes of u_smr under a top strap of their net: $landed of $pin_shapes"
if {$pin_shapes == 0} {
  fault "u_smr has no supply pin shapes on M8 or M9"
}

# Placement of the port registers
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -skip_io -density 0.6
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
check_placement

# Clock trees
# The model's clock tree paths give the block's insertion, which the trees
# balance against the port registers.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]
detailed_placement
check_placement
report_clock_skew

# Supply of every cell and of the block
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
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr routed_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "top_trial: unrouted nets [llength $unrouted] of $routed_nets"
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
