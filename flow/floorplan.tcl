source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SMR_NETLIST)
link_design smr
read_constraints

# Outline
# The tall outline takes the base's area in a 1:2 slot of the chip's column:
# the core is 90.18 x 180.63 um (1,670 sites by 669 rows) inside a 2.16 um
# margin. The margin is a multiple of both the row height and the M4 pitch, so
# macros that stand on the core edge keep their pins on M4 tracks.
set core_width 90.18
set core_height 180.63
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

# Every macro pin is on the west edge of the master, so R0 and MX face west
# and MY and R180 face east. MX and R180 also put the read data at the top.
proc faces_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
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
# A 28 um lane buffer is no whole number of M4 pitches tall, so when it is
# flipped its pins leave the M4 tracks, and it rises by up to one pitch to
# put them back.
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
  set tracks_y [lsort -integer -unique [[$block findTrackGrid $layer] getGridY]]
  set below [lsearch -integer -sorted -bisect $tracks_y $pin_y]
  set lift [expr {[lindex $tracks_y $below] == $pin_y ? 0 : [lindex $tracks_y [expr {$below + 1}]] - $pin_y}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $target - $pin_x}] [expr {$y + $lift}]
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
set core_middle [expr {$core_bottom + 0.5 * $core_height}]
set slice_height [expr {$core_height / 4.0}]
set m4_pitch 0.048

# A pin edge keeps 14 um of row beyond two 2.16 um keep-outs in front of it.
# The macros are placed 0.5 um wider apart than that: the track snap can move
# two facing pin edges up to one M5 pitch each towards each other, the places
# are snapped down to whole sites, and the tap stage cuts the rows on whole
# sites. At 0.18 um more, the channels between the lane buffers of lanes 0 and
# 3 and their replay pairs kept no rows.
set pin_channel_min 18.32
set pin_channel [expr {$pin_channel_min + 0.5}]

# Lane slices, lane 0 at the south
# Each lane buffer stands on the west core edge with its pins facing east. The
# buffers of lanes 0 and 1 stand at the south end of their slices and those of
# lanes 2 and 3 at the north end, so that the pins of lanes 1 and 2 and
# core_clk meet at mid-height. R180 and MY turn each buffer's read data
# towards mid-height, where the frame assembly takes all four lanes.
set lane_buffers {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_buffer [find_macros_by fakeregfile_64x64 u_lane${lane}*]
  require_count $lane_buffer 1 "lane $lane buffer"
  set slice_bottom [expr {$core_bottom + $lane * $slice_height}]
  if {$lane < 2} {
    set y [expr {$lane == 0 ? $core_bottom : [snap $slice_bottom $m4_pitch]}]
    put_macro $lane_buffer $core_left $y R180
  } else {
    set y [snap [expr {$slice_bottom + $slice_height - [macro_height $lane_buffer]}] $m4_pitch]
    put_macro $lane_buffer $core_left $y MY
  }
  lappend lane_buffers $lane_buffer
}
set lane_east [expr {double([[[lindex $lane_buffers 0] getBBox] xMax]) / $dbu}]

# Replay banks
# Two back-to-back pairs, banks 0 and 1 on the south edge and 2 and 3 on the
# north edge, one pin channel east of the lane buffers. Lane read data then
# reaches the frame assembly up the lane column without crossing a pair. The
# west bank of each pair faces its lane's transmit flops, and both pairs turn
# their read data towards mid-height, where the transmit pins of lanes 1 and 2
# stand.
set replay_banks [find_macros_by fakeram_256x64 u_replay*]
require_count $replay_banks 4 "replay bank"
set bank_west [snap [expr {$lane_east + $pin_channel}] $site_width]
set bank_width [macro_width [lindex $replay_banks 0]]
set north_bank_y [snap [expr {$core_top - [macro_height [lindex $replay_banks 0]]}] $m4_pitch]
put_macro [lindex $replay_banks 0] $bank_west $core_bottom MX
put_macro [lindex $replay_banks 1] [expr {$bank_west + $bank_width}] $core_bottom R180
put_macro [lindex $replay_banks 2] $bank_west $north_bank_y R0
put_macro [lindex $replay_banks 3] [expr {$bank_west + $bank_width}] $north_bank_y MY

# In-flight table
# Back to back at mid-height between the receive check (west) and the framer
# (east). Its east pin edge faces the core edge between the queue pairs, so it
# stands a pin channel clear of that edge, less the snap.
set inflight_table [find_macros_by fakeram_256x64 u_inflight*]
require_count $inflight_table 2 "in-flight table"
set inflight_width [macro_width [lindex $inflight_table 0]]
set inflight_east [expr {$core_right - $pin_channel - 0.1}]
set inflight_west [snap [expr {$inflight_east - 2 * $inflight_width}] $site_width]
set inflight_y [snap [expr {$core_middle - 0.5 * [macro_height [lindex $inflight_table 0]]}] $m4_pitch]
put_macro [lindex $inflight_table 0] $inflight_west $inflight_y R0
put_macro [lindex $inflight_table 1] [expr {$inflight_west + $inflight_width}] $inflight_y MY

# Queues
# One above the other on the east core edge with their pins facing west, the
# response queue in the south-east corner and the request queue in the
# north-east corner. The east edge between the two pairs takes the port pins.
set request_queue [find_macros_by fakeregfile_128x64 u_reqq*]
set response_queue [find_macros_by fakeregfile_128x64 u_respq*]
require_count $request_queue 2 "request queue"
require_count $response_queue 2 "response queue"
set queue_height [macro_height [lindex $request_queue 0]]
set queue_x [expr {$core_right - [macro_width [lindex $request_queue 0]]}]
set request_y [snap [expr {$core_top - 2 * $queue_height}] $m4_pitch]
put_macro [lindex $response_queue 0] $queue_x $core_bottom MX
# Each upper queue stands on the top of the one below, after that one's track snap
proc top_of {inst} {
  return [expr {double([[$inst getBBox] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
put_macro [lindex $response_queue 1] $queue_x [top_of [lindex $response_queue 0]] MX
put_macro [lindex $request_queue 0] $queue_x $request_y R0
put_macro [lindex $request_queue 1] $queue_x [top_of [lindex $request_queue 0]] R0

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
set core_box [list [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
foreach inst $placed_macros {
  set box [$inst getBBox]
  lassign $core_box x1 y1 x2 y2
  if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
    error "[$inst getName] stands outside the core"
  }
}

# Channels
# A pin edge needs a pin channel to the macro or core edge that it faces.
# Other facing edges leave at least 14 um, or the rows between them get no tap
# cell, unless they abut: backs that the track snap left under 0.1 um apart
# count as abutted.
set channel_min 14.0
set closed_gap 0.1
proc pin_edge_x {inst} {
  set box [$inst getBBox]
  return [expr {[faces_east $inst] ? [$box xMax] : [$box xMin]}]
}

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
    if {$gap_y >= 0 || $gap_x < 0} { continue }
    if {[$a xMax] <= [$b xMin]} {
      set facing_pins [expr {[faces_east $first] || ![faces_east $second]}]
    } else {
      set facing_pins [expr {![faces_east $first] || [faces_east $second]}]
    }
    set limit [expr {$facing_pins ? $pin_channel_min : $channel_min}]
    if {($facing_pins || $gap_x > $closed_gap) && $gap_x < $limit} {
      puts [format "floorplan: channel of %.2f um between %s and %s, at least %.2f um needed" \
        $gap_x [$first getName] [$second getName] $limit]
      incr narrow
    }
  }
  set edge [expr {double([pin_edge_x $first]) / $dbu}]
  set clear [expr {[faces_east $first] ? $core_right - $edge : $edge - $core_left}]
  if {$clear < $pin_channel_min} {
    puts [format "floorplan: pin edge of %s %.2f um from the core edge" [$first getName] $clear]
    incr narrow
  }
}
if {$narrow > 0} {
  error "$narrow macro channels too narrow"
}

# Rows, taps and keep-outs
# Rows are cut 2.16 um around every macro, which is the hard keep-out, and
# any remaining row piece under 14 um goes, since it would get no tap.
set macro_halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Rows in front of every pin edge
# The logic at a macro's pins (write sides, hold buffers, pin escapes) needs
# rows in the 14 um beyond the keep-out. The row area there and the share of
# the pin edge that has rows in front of it are logged, and an edge with less
# than 90% stops the build.
set starved 0
foreach inst $placed_macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set depth [expr {round($channel_min * $dbu)}]
  if {[faces_east $inst]} {
    set band_x1 [expr {[$box xMax] + $halo}]
    set band_x2 [expr {$band_x1 + $depth}]
  } else {
    set band_x2 [expr {[$box xMin] - $halo}]
    set band_x1 [expr {$band_x2 - $depth}]
  }
  set area 0.0
  set covered {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x1 [expr {max([$row_box xMin], $band_x1)}]
    set x2 [expr {min([$row_box xMax], $band_x2)}]
    set y1 [expr {max([$row_box yMin], [$box yMin])}]
    set y2 [expr {min([$row_box yMax], [$box yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} { continue }
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / ($dbu * $dbu)}]
    lappend covered [list $y1 $y2]
  }
  set length 0
  set reach [$box yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y1 y2
    set y1 [expr {max($y1, $reach)}]
    if {$y2 > $y1} {
      incr length [expr {$y2 - $y1}]
      set reach $y2
    }
  }
  set share [expr {100.0 * $length / ([$box yMax] - [$box yMin])}]
  puts [format "floorplan: rows in front of %s (%s pins): %.1f um2, %.0f%% of its %.2f um edge" [$inst getName] \
    [expr {[faces_east $inst] ? "east" : "west"}] $area $share [macro_height $inst]]
  if {$share < 90.0} {
    incr starved
  }
}
if {$starved > 0} {
  error "$starved macro pin edges with rows in front of less than 90% of their length"
}

# Soft blockages keep the global placer off a 3 um strip beyond the keep-out
# on each macro's pin edge. Timing repair may still put buffers there, which
# leaves room for hold buffers on the SRAM inputs and for pin escapes.
set pin_strip 3.0
foreach inst $placed_macros {
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set halo [expr {round($macro_halo * $dbu)}]
  set strip [expr {round(($macro_halo + $pin_strip) * $dbu)}]
  if {[faces_east $inst]} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] $y1 [expr {[$box xMax] + $strip}] $y2]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] $y1 [expr {[$box xMin] - $halo}] $y2]
  }
  $blockage setSoft
}

# Pins
# Every signal pin has a fixed place, in the order that the interface gives
# (SMR interface, Pin order). West and east pins are M4 and north and south
# pins M5, each on a track of its layer, and no pin stands where a macro
# stands at the edge.
proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc track_after {value} {
  set offset 0.012
  return [expr {$offset + ceil(($value - $offset) / $::m4_pitch - 1e-6) * $::m4_pitch}]
}

# Places the pins from the track at or after start, each pitch_tracks tracks
# apart, and returns the place after the last
proc put_pins {names edge start pitch_tracks} {
  global die_width die_height
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set pitch [expr {$::m4_pitch * $pitch_tracks}]
  set position [track_after $start]
  foreach name $names {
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

proc group_length {count pitch_tracks} {
  return [expr {($count - 1) * $::m4_pitch * $pitch_tracks}]
}

proc lane_pins {lane} {
  set low [expr {32 * $lane}]
  set receive [concat [bus rx_data$lane 0 15] rx_clk$lane rx_rst_n$lane [bus rx_data$lane 16 31]]
  set transmit [bus tx_data $low [expr {$low + 31}]]
  if {$lane < 2} {
    return [concat $receive $transmit]
  }
  return [concat $transmit $receive]
}

# West: each lane's pins stand together in the 17 um of its slice that its
# buffer leaves free, receive bits next to the buffer and transmit bits beyond.
# Lanes 1 and 2 close up to mid-height from either side, with tx_valid and
# core_clk between them. Four tracks apart, 66 pins take 12.5 um.
set west_pitch 4
set pin_clearance 1.0
set lane_length [group_length 66 $west_pitch]
set clock_pitch 20
set clock_start [expr {$core_middle - 0.5 * $clock_pitch * $m4_pitch}]
for {set lane 0} {$lane < 4} {incr lane} {
  set box [[lindex $lane_buffers $lane] getBBox]
  switch $lane {
    0 { set start [expr {0.5 * ([$box yMax] / double($dbu) + $core_bottom + $slice_height - $lane_length)}] }
    1 { set start [expr {$clock_start - 2.0 - $lane_length}] }
    2 { set start [expr {$clock_start + $clock_pitch * $m4_pitch + 2.0}] }
    3 { set start [expr {0.5 * ([$box yMin] / double($dbu) + $core_top - $slice_height - $lane_length)}] }
  }
  put_pins [lane_pins $lane] west $start $west_pitch
}
put_pins {tx_valid core_clk} west $clock_start $clock_pitch

# East: the 46 um between the queue pairs, the response port in the south
# part, the shared inputs in the middle and the request port in the north
# part. Four tracks apart, the 197 pins take 38 um.
set east_pitch 4
set east_bottom [expr {double([[[lindex $response_queue 1] getBBox] yMax]) / $dbu + $pin_clearance}]
set east_top [expr {double([[[lindex $request_queue 0] getBBox] yMin]) / $dbu - $pin_clearance}]
set response [concat resp_valid resp_ready [bus resp_tag 0 15] [bus resp_status 0 3] [bus resp_data 0 63]]
set request [concat req_valid req_ready [bus req_op 0 1] [bus req_tag 0 15] [bus req_addr 0 21] [bus req_data 0 63]]
set shared {core_rst_n test_mode scan_en ring_clk ring_rst_n}
set request_start [expr {$east_top - [group_length [llength $request] $east_pitch]}]
put_pins $response east $east_bottom $east_pitch
set shared_pitch 20
set shared_start [expr {0.5 * ($east_bottom + [group_length [llength $response] $east_pitch] + $request_start) \
  - 0.5 * [group_length [llength $shared] $shared_pitch]}]
put_pins $shared east $shared_start $shared_pitch
put_pins $request east $request_start $east_pitch

# North and south: only the pins passed down the column, each ring_out and
# scan_out pin at exactly the x of its partner ring_in or scan_in pin. The lane
# chains take the lane column between the lane buffers and the replay banks,
# and the core chains, the ring chain and the ring the stretch between the
# replay banks and the queues, 16 tracks apart.
set passed_pitch 16
set lane_column [expr {$lane_east + 1.5}]
set east_column [expr {double([[[lindex $replay_banks 1] getBBox] xMax]) / $dbu + 1.5}]
put_pins [bus scan_in 0 3] north $lane_column $passed_pitch
put_pins [bus scan_out 0 3] south $lane_column $passed_pitch
set ring_in [concat [bus scan_in 4 15] ring_in_valid [bus ring_in_data 0 7]]
set ring_out [concat [bus scan_out 4 15] ring_out_valid [bus ring_out_data 0 7]]
put_pins $ring_in north $east_column $passed_pitch
put_pins $ring_out south $east_column $passed_pitch

# Every port has its pin, clear of the macros at its edge
# A pin within 1 um of the span of a macro that stands on the core edge
# beside it could only leave the edge over that macro.
set unplaced 0
set blocked 0
set near [expr {round((2 * $margin) * $dbu)}]
set clearance [expr {round(0.5 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: no pin for [$bterm getName]"
    incr unplaced
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst $placed_macros {
    set box [$inst getBBox]
    set along_x [expr {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance}]
    set along_y [expr {$y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance}]
    set reach_x [expr {abs($x - [$box xMin]) <= $near || abs($x - [$box xMax]) <= $near}]
    set reach_y [expr {abs($y - [$box yMin]) <= $near || abs($y - [$box yMax]) <= $near}]
    if {($along_x && $reach_y) || ($along_y && $reach_x)} {
      puts "floorplan: pin [$bterm getName] stands at [$inst getName]"
      incr blocked
    }
  }
}
if {$unplaced > 0 || $blocked > 0} {
  error "$unplaced ports without a pin, $blocked pins at a macro"
}

# Passed pins meet their partners
set partners [list ring_out_valid ring_in_valid]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend partners "ring_out_data\[$bit\]" "ring_in_data\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend partners "scan_out\[$bit\]" "scan_in\[$bit\]"
}
set apart 0
foreach {out in} $partners {
  set out_box [[$block findBTerm $out] getBBox]
  set in_box [[$block findBTerm $in] getBBox]
  if {[$out_box xMin] != [$in_box xMin] || [$out_box xMax] != [$in_box xMax]} {
    puts "floorplan: $out and $in stand at different x"
    incr apart
  }
}
if {$apart > 0} {
  error "$apart passed pins apart from their partners"
}

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
