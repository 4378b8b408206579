source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SMR_NETLIST)
link_design smr
read_constraints

# Outline
# The outline was fixed at RTL freeze (specification, Outline): the core is
# 180.63 x 90.18 um (3,345 sites by 334 rows) inside a 2.16 um margin. The
# margin is a multiple of both the row height and the M4 pitch, so macros that
# stand on the core edge keep their pins on M4 tracks.
set core_width 180.63
set core_height 90.18
set margin 2.16
set row_height 0.27
set site_width 0.054
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Starting utilization of this netlist in the frozen core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro placement
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  snap_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
}

# Pin columns between routing tracks
# The macros' M4 pins are 24 nm squares on the macro edge, 24 nm short of the
# ends of the macro's own M4 supply stripes. A V4 whose M4 enclosure (23 nm each
# way) reaches past a pin's inner edge comes within the 40 nm end-to-end and
# corner spacing of those stripe ends, which the router cannot mend. Each macro
# therefore moves towards its pin edge, by less than one M5 pitch, until its pin
# column lies halfway between two M5 tracks. The via then sits on the track just
# outside the pin, and its enclosure overlaps the pin by 11 nm and ends 37 nm
# from the stripes. The pinless back stands off its neighbour by that move.
proc pin_centres {inst} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
  }
  return $centres
}

proc track_above {layer} {
  set tech [[ord::get_db] getTech]
  return [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
}

proc on_track {value tracks} {
  return [expr {[lsearch -exact -integer -sorted $tracks $value] >= 0}]
}

proc snap_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  set centres [pin_centres $inst]
  lassign [lindex $centres 0] pin_x pin_y layer
  if {[$layer getDirection] ne "HORIZONTAL"} {
    error "[$inst getName]: pins on [$layer getName], which is not horizontal"
  }
  set tracks [lsort -integer -unique [[$block findTrackGrid [track_above $layer]] getGridX]]
  set half_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
  set midpoints [lmap track $tracks { expr {$track + $half_pitch} }]
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set target [lindex $midpoints [lsearch -integer -sorted -bisect $midpoints $pin_x]]
  } else {
    set target [lindex $midpoints [expr {[lsearch -integer -sorted -bisect $midpoints [expr {$pin_x - 1}]] + 1}]]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $target - $pin_x}] $y
  require_pins_on_tracks $inst $midpoints
  puts [format "floorplan: %s moved %+.3f um, pins between M5 tracks" [$inst getName] \
    [expr {double($target - [lindex $centres 0 0]) / [$block getDbUnitsPerMicron]}]]
}

# Every pin column between two tracks above, and every pin on a track of its own layer
proc require_pins_on_tracks {inst midpoints} {
  set block [ord::get_db_block]
  set off 0
  foreach centre [pin_centres $inst] {
    lassign $centre pin_x pin_y layer
    set tracks_y [lsort -integer -unique [[$block findTrackGrid $layer] getGridY]]
    if {![on_track $pin_x $midpoints] || ![on_track $pin_y $tracks_y]} {
      incr off
    }
  }
  if {$off > 0} {
    error "[$inst getName]: $off pins off the routing tracks"
  }
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc require_count {list count what} {
  if {[llength $list] != $count} {
    error "expected $count $what macros, found [llength $list]"
  }
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set slice_width [expr {$core_width / 4.0}]
set track_grid 2.16

# South band: lane slices west to east
# Lanes 0 and 1 hold the replay bank at the slice's west end and the lane buffer
# at its east end, and lanes 2 and 3 are their mirror image. The two middle lane
# buffers then meet back to back on the core's centre line, so the in-flight
# table above them clears the 42 um replay banks. Neighbouring slices meet at
# abutted macro backs, and every pin edge faces its slice's own logic.
set replay_banks [find_macros_by fakeram_256x64 u_replay*]
require_count $replay_banks 4 "replay bank"
set slice_edges {}
set tall_columns {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_buffer [find_macros_by fakeregfile_64x64 u_lane${lane}*]
  require_count $lane_buffer 1 "lane $lane buffer"
  set bank [lindex $replay_banks $lane]
  set west [expr {$lane == 0 ? $core_left : [snap [expr {$core_left + $lane * $slice_width}] $site_width]}]
  set east [expr {$lane == 3 ? $core_right : [snap [expr {$core_left + ($lane + 1) * $slice_width}] $site_width]}]
  if {$lane == 2} {
    set lane_boundary $west
  }
  if {$lane < 2} {
    put_macro $bank $west $core_bottom MY
    put_macro $lane_buffer [expr {$east - [macro_width $lane_buffer]}] $core_bottom R0
    set logic_west [expr {$west + [macro_width $bank]}]
    set logic_east [expr {$east - [macro_width $lane_buffer]}]
    lappend tall_columns [list $west $logic_west]
  } else {
    put_macro $lane_buffer $west $core_bottom MY
    put_macro $bank [expr {$east - [macro_width $bank]}] $core_bottom R0
    set logic_west [expr {$west + [macro_width $lane_buffer]}]
    set logic_east [expr {$east - [macro_width $bank]}]
    lappend tall_columns [list $logic_east $east]
  }
  lappend slice_edges [list $logic_west $logic_east]
}

# North edge: request queue west, in-flight table in the middle, response
# queue east. Each pair stands back to back with its pins facing outwards.
# Over a replay bank a queue pair would leave a channel of 14.2 um at this
# core height, which any smaller core closes, so the queues are centred over
# the logic of lanes 0 and 3, where only a 28 um lane buffer stands below.
proc put_north_pair {macros center} {
  global core_top track_grid
  set west [lindex $macros 0]
  set east [lindex $macros 1]
  set y [snap [expr {$core_top - [macro_height $west]}] $track_grid]
  set center [snap $center $::site_width]
  put_macro $west [expr {$center - [macro_width $west]}] $y R0
  put_macro $east $center $y MY
}

set request_queue [find_macros_by fakeregfile_128x64 u_reqq*]
set inflight_table [find_macros_by fakeram_256x64 u_inflight*]
set response_queue [find_macros_by fakeregfile_128x64 u_respq*]
require_count $request_queue 2 "request queue"
require_count $inflight_table 2 "in-flight table"
require_count $response_queue 2 "response queue"
set request_center [expr {0.5 * ([lindex $tall_columns 0 1] + [lindex $tall_columns 1 0])}]
set response_center [expr {0.5 * ([lindex $tall_columns 2 1] + [lindex $tall_columns 3 0])}]
put_north_pair $request_queue $request_center
put_north_pair $inflight_table $lane_boundary
put_north_pair $response_queue $response_center

# Backs under one M5 pitch apart
# The track snap can leave two abutted backs closer than the M4 spacing between
# the macros' full M4 obstructions (the in-flight pair came out 40 nm apart),
# and the router cannot mend a marker between two obstructions. The east macro
# of such a pair moves one more M5 pitch east, which keeps its pins between tracks.
set m5_tracks [lsort -integer -unique [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set m5_midpoints [lmap track $m5_tracks { expr {$track + $m5_pitch / 2} }]
set placed_macros [find_macros_by * *]
foreach first $placed_macros {
  foreach second $placed_macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$b xMin] < [$a xMax] || [$b yMin] >= [$a yMax] || [$a yMin] >= [$b yMax]} { continue }
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap >= $m5_pitch} { continue }
    lassign [$second getLocation] x y
    $second setPlacementStatus PLACED
    $second setLocation [expr {$x + $m5_pitch}] $y
    $second setPlacementStatus FIRM
    require_pins_on_tracks $second $m5_midpoints
    puts [format "floorplan: %s moved %+.3f um more, back %.3f um from %s" [$second getName] \
      [expr {double($m5_pitch) / $dbu}] [expr {double($gap + $m5_pitch) / $dbu}] [$first getName]]
  }
}
foreach inst $placed_macros {
  if {[[$inst getBBox] xMax] > round($core_right * $dbu)} {
    error "[$inst getName] moved past the core's east edge"
  }
}

# Channels between macros
# Two macros that face each other across a gap must leave at least 14 um, or
# the rows between them get no tap cell. Abutted backs are closed, and so are
# backs that the track snap left less than 0.1 um apart.
set channel_min 14.0
set closed_gap 0.1
set narrow 0
foreach first $placed_macros {
  foreach second $placed_macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {double(max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])) / $dbu}]
    set gap_y [expr {double(max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])) / $dbu}]
    if {$gap_x < 0 && $gap_y > $closed_gap && $gap_y < $channel_min} {
      puts [format "floorplan: channel of %.2f um between %s and %s" $gap_y [$first getName] [$second getName]]
      incr narrow
    }
    if {$gap_y < 0 && $gap_x > $closed_gap && $gap_x < $channel_min} {
      puts [format "floorplan: channel of %.2f um between %s and %s" $gap_x [$first getName] [$second getName]]
      incr narrow
    }
  }
}
if {$narrow > 0} {
  error "$narrow macro channels under $channel_min um"
}

# Rows, taps and keep-outs
# Rows are cut 2.16 um around every macro, which is the hard keep-out, and
# any remaining row piece under 14 um goes, since it would get no tap.
set macro_halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Soft blockages keep the global placer off a 3 um strip beyond the keep-out
# on each macro's pin edge. Timing repair may still put buffers there, which
# leaves room for hold buffers on the SRAM inputs and for pin escapes.
set pin_strip 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set halo [expr {round($macro_halo * $dbu)}]
  set strip [expr {round(($macro_halo + $pin_strip) * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create $block [expr {$x1 - $strip}] $y1 [expr {$x1 - $halo}] $y2]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {$x2 + $halo}] $y1 [expr {$x2 + $strip}] $y2]
  }
  $blockage setSoft
}

# Pins
# Every signal pin has a fixed place, in the order that the interface gives
# (SMR interface, Pin order). South and north pins are M5, on M5 tracks, and
# east and west pins M4, on M4 tracks. Each group is centred on the logic that
# it serves and laid out from its west or south end at a fixed pitch.
proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc track_after {value offset pitch} {
  return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-6) * $pitch}]
}

# Places the pins from the track at or after start, each pitch_tracks tracks apart
proc put_pins {names edge start pitch_tracks} {
  global die_width die_height
  if {$edge in {south north}} {
    set layer M5
    set offset 0.012
  } else {
    set layer M4
    set offset 0.012
  }
  set pitch [expr {0.048 * $pitch_tracks}]
  set position [track_after $start $offset 0.048]
  foreach name $names {
    foreach keepout [dict get $::pin_keepouts $edge] {
      lassign $keepout low high
      if {$position > $low && $position < $high} {
        set position [track_after $high $offset 0.048]
      }
    }
    if {[get_ports -quiet $name] eq ""} {
      error "pin order names $name, which the netlist lacks"
    }
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc group_start {center count pitch_tracks} {
  return [expr {$center - 0.5 * ($count - 1) * 0.048 * $pitch_tracks}]
}

set pin_keepouts {south {} north {} west {} east {}}

# South: the lanes west to east in the PHY's lane order. A lane's transmit bits
# stand at its replay bank and its receive bits, with the lane clock and reset
# in their middle, at its lane buffer. Lanes 0 and 1 have the bank at the west
# end and lanes 2 and 3 at the east end, so the two halves mirror each other.
set south_pitch 5
for {set lane 0} {$lane < 4} {incr lane} {
  set transmit [bus tx_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  set receive [concat [bus rx_data$lane 0 15] rx_clk$lane rx_rst_n$lane [bus rx_data$lane 16 31]]
  if {$lane < 2} {
    set names [concat $transmit $receive]
  } else {
    set names [concat $receive $transmit]
  }
  lassign [lindex $slice_edges $lane] low high
  put_pins $names south [group_start [expr {0.5 * ($low + $high)}] [llength $names] $south_pitch] $south_pitch
}
put_pins {tx_valid core_clk} south [group_start $lane_boundary 2 10] 10

# North: request pins over the request queue and response pins over the
# response queue, each bus in bit order. The pins keep 1.5 um clear of each
# north macro's pin edge, where the macro's own pin escapes use M5. With a
# response pin over the east pin edge of the response queue, two V5 cuts there
# broke the cut spacing and could not be rerouted.
set north_keepouts {}
foreach inst [concat $request_queue $inflight_table $response_queue] {
  set box [$inst getBBox]
  set edge_x [expr {double([$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]) / $dbu}]
  lappend north_keepouts [list [expr {$edge_x - 1.5}] [expr {$edge_x + 1.5}]]
}
dict set pin_keepouts north [lsort -real -index 0 $north_keepouts]
set north_pitch 6
set request [concat req_valid req_ready [bus req_op 0 1] [bus req_tag 0 15] [bus req_addr 0 21] [bus req_data 0 63]]
set response [concat resp_valid resp_ready [bus resp_tag 0 15] [bus resp_status 0 3] [bus resp_data 0 63]]
put_pins $request north [group_start $request_center [llength $request] $north_pitch] $north_pitch
put_pins $response north [group_start $response_center [llength $response] $north_pitch] $north_pitch

# West: the ring, above replay bank 0. East: core reset and test pins, above
# replay bank 3. Both run south to north.
set side_bottom [expr {$core_bottom + [macro_height [lindex $replay_banks 0]] + 3.0}]
set ring [concat ring_in_valid [bus ring_in_data 0 7] ring_clk ring_rst_n ring_out_valid [bus ring_out_data 0 7]]
put_pins $ring west $side_bottom 6
set test [concat core_rst_n test_mode scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
put_pins $test east $side_bottom 20

# Every port has its pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: no pin for [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports without a pin"
}

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
