# Outline, macro, pin, scan and layer rules of the tall block on its placed layout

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

proc check {condition text} {
  global checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok: $text"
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

# Outline
set core_planned {90.18 180.63}
set die_planned {94.50 184.95}
set sites_planned {1670 669}
set margin 2.16
set die_area_limit 17478.0
set site_width 0.054
set row_height 0.27

# Utilization and outline at the floorplan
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
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
  puts "MISS: no units in $floorplan_def"
  exit 1
}
set row_x1 1e12
set row_y1 1e12
set row_x2 -1e12
set row_y2 -1e12
foreach {match x y count_x step_x} [regexp -all -inline {ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+} $text] {
  set row_x1 [expr {min($row_x1, $x)}]
  set row_y1 [expr {min($row_y1, $y)}]
  set row_x2 [expr {max($row_x2, $x + $count_x * $step_x)}]
  set row_y2 [expr {max($row_y2, $y + round($row_height * $def_units))}]
}
if {$row_x2 < $row_x1} {
  puts "MISS: no rows in $floorplan_def"
  exit 1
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
# The outline was set at 56%. The 1,250 MHz grade's 3,900 um2 of cells after
# routing allow 58% at the floorplan.
check {$used > 0 && $utilization <= 58.0} [format "utilization at the floorplan %.1f%% (at most 58%%)" $utilization]

set sites [expr {round(($row_x2 - $row_x1) / ($site_width * $def_units))}]
set rows [expr {round(($row_y2 - $row_y1) / ($row_height * $def_units))}]
check {abs($core_width - [lindex $core_planned 0]) < 0.0005 && abs($core_height - [lindex $core_planned 1]) < 0.0005
    && $sites == [lindex $sites_planned 0] && $rows == [lindex $sites_planned 1]} \
  [format "core %.3f x %.3f um, %d sites by %d rows (planned %s x %s um, %d by %d)" \
    $core_width $core_height $sites $rows {*}$core_planned {*}$sites_planned]

if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x1 die_y1 die_x2 die_y2]} {
  puts "MISS: no die area in $floorplan_def"
  exit 1
}
set die_width [expr {double($die_x2 - $die_x1) / $def_units}]
set die_height [expr {double($die_y2 - $die_y1) / $def_units}]
check {abs($die_width - [lindex $die_planned 0]) < 0.0005 && abs($die_height - [lindex $die_planned 1]) < 0.0005} \
  [format "die %.3f x %.3f um (planned %s x %s, width to height 1:2)" $die_width $die_height {*}$die_planned]
set margins [lmap value [list [expr {$row_x1 - $die_x1}] [expr {$row_y1 - $die_y1}] \
  [expr {$die_x2 - $row_x2}] [expr {$die_y2 - $row_y2}]] { expr {double($value) / $def_units} }]
set margins_ok 1
foreach value $margins {
  if {abs($value - $margin) >= 0.0005} {
    set margins_ok 0
  }
}
check {$margins_ok} [format "core %.3f, %.3f, %.3f and %.3f um inside the west, south, east and north die edges (%.2f)" \
  {*}$margins $margin]
set die_area [expr {$die_width * $die_height}]
check {$die_area <= $die_area_limit} [format "die area %.1f um2 (at most %.0f)" $die_area $die_area_limit]

# Placed layout
load_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# The floorplan moves each macro by up to two M5 pitches to put its pins
# between tracks and to open its back, and snaps it down to the M4 pitch, so
# places, abutments and edges are held to 0.1 um.
set snap [expr {round(0.1 * $dbu)}]
set pin_channel 18.32
set channel_min 14.0
set keep_out 2.16

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 14} "[llength $macros] macros (14)"

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc macros_of {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $found]
}

# Pin edge of a placed macro, from where its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] < 2 * $middle} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} { return west }
  if {$east > 0 && $west == 0} { return east }
  return mixed
}

proc near {a b} {
  return [expr {abs($a - $b) <= $::snap}]
}

proc describe {inst} {
  set box [$inst getBBox]
  return [format "%s at x %.3f to %.3f, y %.3f to %.3f um, %s, pins %s" [plain_name $inst] \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
    [$inst getOrient] [pin_side $inst]]
}

foreach inst $macros {
  puts "  [describe $inst]"
}

# Back-to-back pair: the west macro's pins face west and the east macro's
# pins face east, and the backs meet.
proc back_to_back {pair} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  return [expr {[pin_side $west] eq "west" && [pin_side $east] eq "east"
    && [$east_box xMin] >= [$west_box xMax] && [near [$east_box xMin] [$west_box xMax]]
    && [$east_box yMin] == [$west_box yMin]}]
}

# Lane buffers
# Each stands on the west core edge in its quarter of the core height, lane 0
# at the south, with its pins facing east.
set slice [expr {([$core yMax] - [$core yMin]) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set buffer [macros_of fakeregfile_64x64 u_lane${lane}.*]
  if {[llength $buffer] != 1} {
    miss "lane $lane buffer: [llength $buffer] macros found"
    continue
  }
  set box [$buffer getBBox]
  set slice_bottom [expr {[$core yMin] + $lane * $slice}]
  set slice_top [expr {$slice_bottom + $slice}]
  check {[near [$box xMin] [$core xMin]] && [pin_side $buffer] eq "east"
      && [$box yMin] >= $slice_bottom - $snap && [$box yMax] <= $slice_top + $snap} \
    [format "lane %d buffer on the west core edge in slice %.2f to %.2f um, pins east" $lane \
      [microns $slice_bottom] [microns $slice_top]]
}

# Replay banks
# Two back-to-back pairs, banks 0 and 1 on the south core edge and banks 2
# and 3 on the north core edge.
set replay_banks [macros_of fakeram_256x64 u_replay.*]
if {[llength $replay_banks] != 4} {
  miss "replay banks: [llength $replay_banks] of 4 found"
} else {
  set south_pair [lrange $replay_banks 0 1]
  set north_pair [lrange $replay_banks 2 3]
  check {[near [[[lindex $south_pair 0] getBBox] yMin] [$core yMin]] && [back_to_back $south_pair]} \
    "replay banks 0 and 1 back to back on the south core edge"
  check {[near [[[lindex $north_pair 0] getBBox] yMax] [$core yMax]] && [back_to_back $north_pair]} \
    "replay banks 2 and 3 back to back on the north core edge"
}

# In-flight table, back to back at mid-height
set inflight [macros_of fakeram_256x64 u_inflight.*]
if {[llength $inflight] != 2} {
  miss "in-flight table: [llength $inflight] of 2 macros found"
} else {
  set box [[lindex $inflight 0] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  check {[back_to_back $inflight] && [near $centre $core_middle]} \
    [format "in-flight pair back to back, centre %.3f um, core middle %.3f um" [microns $centre] [microns $core_middle]]
}

# Queues
# On the east core edge with their pins facing west, one above the other,
# the response pair in the south-east corner and the request pair in the
# north-east corner.
proc stacked {pair} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair] lower upper
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  return [expr {[$upper_box yMin] >= [$lower_box yMax] && [near [$upper_box yMin] [$lower_box yMax]]}]
}

set queues_found 1
foreach {name pattern corner} {response u_respq.* south request u_reqq.* north} {
  set pair [macros_of fakeregfile_128x64 $pattern]
  if {[llength $pair] != 2} {
    miss "$name queue: [llength $pair] of 2 macros found"
    set queues_found 0
    continue
  }
  set queue($name) $pair
  set on_edge 1
  foreach inst $pair {
    if {![near [[$inst getBBox] xMax] [$core xMax]] || [pin_side $inst] ne "west"} {
      set on_edge 0
    }
  }
  set low [tcl::mathfunc::min {*}[lmap inst $pair { expr {[[$inst getBBox] yMin]} }]]
  set high [tcl::mathfunc::max {*}[lmap inst $pair { expr {[[$inst getBBox] yMax]} }]]
  set in_corner [expr {$corner eq "south" ? [near $low [$core yMin]] : [near $high [$core yMax]]}]
  check {$on_edge && $in_corner && [stacked $pair]} "$name queue stacked in the $corner-east corner, pins west"
}

# Channels
# A pin edge keeps a pin channel to the macro or core edge that it faces.
# Backs either meet or leave the 14 um that a row needs for its taps, and so
# do macros one above the other. Only neighbours count: a pair with a third
# macro between them is skipped.
proc between {first second third} {
  set a [$first getBBox]
  set b [$second getBBox]
  set c [$third getBBox]
  set y1 [expr {max([$a yMin], [$b yMin])}]
  set y2 [expr {min([$a yMax], [$b yMax])}]
  set x1 [expr {min([$a xMax], [$b xMax])}]
  set x2 [expr {max([$a xMin], [$b xMin])}]
  return [expr {[$c yMin] < $y2 && [$c yMax] > $y1 && [$c xMin] < $x2 && [$c xMax] > $x1}]
}

set channel_misses 0
set narrowest_pin_channel 1e9
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    if {$gap_x < 0 && $gap_y >= 0} {
      if {$gap_y > [microns $snap] && $gap_y < $channel_min} {
        incr channel_misses
        puts [format "  channel of %.2f um between %s and %s, one above the other" $gap_y [plain_name $first] [plain_name $second]]
      }
      continue
    }
    if {$gap_y >= 0 || $gap_x < 0} { continue }
    set blocked 0
    foreach third $macros {
      if {$third ne $first && $third ne $second && [between $first $second $third]} {
        set blocked 1
      }
    }
    if {$blocked} { continue }
    lassign [expr {[$a xMax] <= [$b xMin] ? [list $first $second] : [list $second $first]}] west east
    set facing_pins [expr {[pin_side $west] eq "east" || [pin_side $east] eq "west"}]
    if {$facing_pins} {
      set narrowest_pin_channel [expr {min($narrowest_pin_channel, $gap_x)}]
      if {$gap_x < $pin_channel} {
        incr channel_misses
        puts [format "  channel of %.2f um between %s and %s, at least %.2f um needed at a pin edge" \
          $gap_x [plain_name $west] [plain_name $east] $pin_channel]
      }
    } elseif {$gap_x > [microns $snap] && $gap_x < $channel_min} {
      incr channel_misses
      puts [format "  channel of %.2f um between the backs of %s and %s" $gap_x [plain_name $west] [plain_name $east]]
    }
  }
  set box [$first getBBox]
  set clear [microns [expr {[pin_side $first] eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]]
  set narrowest_pin_channel [expr {min($narrowest_pin_channel, $clear)}]
  if {$clear < $pin_channel} {
    incr channel_misses
    puts [format "  pin edge of %s %.2f um from the core edge, at least %.2f um needed" [plain_name $first] $clear $pin_channel]
  }
}
check {$channel_misses == 0} [format "macro channels: pin edges at least %.2f um clear (narrowest %.2f), backs met or %.0f um apart (%d off)" \
  $pin_channel $narrowest_pin_channel $channel_min $channel_misses]

# Rows in front of every pin edge
# The write sides, hold buffers and pin escapes need rows in the 14 um beyond
# the keep-out. Rows lie on a 0.27 um pitch and a neighbour's keep-out can clip
# a corner, so 90% of the edge is asked for.
set starved 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($keep_out * $dbu)}]
  set depth [expr {round($channel_min * $dbu)}]
  if {[pin_side $inst] eq "east"} {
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
  set line [format "rows in front of %s (pins %s): %.1f um2, %.0f%% of its %.2f um edge" [plain_name $inst] \
    [pin_side $inst] $area $share [microns [expr {[$box yMax] - [$box yMin]}]]]
  puts "  $line"
  if {$share < 90.0} {
    incr starved
  }
}
check {$starved == 0} "rows in front of at least 90% of every macro pin edge ($starved short)"

# Keep-outs and rows
set halo [expr {round($keep_out * $dbu)}]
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
        puts "  [$inst getName] inside the keep-out of [plain_name $macro]"
      }
    }
  }
}
check {$intruders == 0} "no standard cell within $keep_out um of a macro ($intruders found)"

set short 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < $channel_min} {
    incr short
  }
}
check {$short == 0} "no row under $channel_min um ($short found)"

# Pins
# West: the four lanes from south to north with tx_valid and core_clk between
# lanes 1 and 2. East: response port, shared inputs and request port from
# south to north, between the queue pairs. North and south: the pins passed
# down the column only.
proc planned_place {name} {
  if {[regexp {^rx_(clk|rst_n|data)(\d)} $name -> kind lane]} {
    return [list west M4 lane$lane]
  }
  if {[regexp {^tx_data\[(\d+)\]$} $name -> bit]} {
    return [list west M4 lane[expr {$bit / 32}]]
  }
  if {$name in {tx_valid core_clk}} {
    return {west M4 clock}
  }
  if {[string match resp_* $name]} {
    return {east M4 response}
  }
  if {$name in {ring_clk ring_rst_n core_rst_n test_mode scan_en}} {
    return {east M4 shared}
  }
  if {[string match req_* $name]} {
    return {east M4 request}
  }
  if {[string match ring_in_* $name] || [string match scan_in* $name]} {
    return {north M5 passed}
  }
  if {[string match ring_out_* $name] || [string match scan_out* $name]} {
    return {south M5 passed}
  }
  return {}
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Macros that stand on each core edge
set edge_macros {south {} north {} west {} east {}}
foreach inst $macros {
  set box [$inst getBBox]
  if {[near [$box yMin] [$core yMin]]} { dict lappend edge_macros south $inst }
  if {[near [$box yMax] [$core yMax]]} { dict lappend edge_macros north $inst }
  if {[near [$box xMin] [$core xMin]]} { dict lappend edge_macros west $inst }
  if {[near [$box xMax] [$core xMax]]} { dict lappend edge_macros east $inst }
}

set tech [[ord::get_db] getTech]
set side_misses 0
set track_misses 0
set blocked_pins 0
set signal_pins 0
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  incr signal_pins
  set box [pin_box $bterm]
  if {$box eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr side_misses
    puts "  $name has no pin"
    continue
  }
  set planned [planned_place $name]
  if {$planned eq {}} {
    incr side_misses
    puts "  $name has no planned edge"
    continue
  }
  lassign $planned want_edge want_layer group
  set edge [edge_of $box]
  set layer [[$box getTechLayer] getName]
  if {$edge ne $want_edge || $layer ne $want_layer} {
    incr side_misses
    puts "  $name on $edge $layer, planned $want_edge $want_layer"
    continue
  }

  # On a track of its own layer
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [$box yMin]
    set high [$box yMax]
    set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
    set low [$box xMin]
    set high [$box xMax]
    set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
  }
  if {$along ni $tracks} {
    incr track_misses
    puts [format "  %s at %.3f um is off the %s tracks" $name [microns $along] $layer]
  }

  # Clear of the macros that stand on its edge
  foreach inst [dict get $edge_macros $edge] {
    set macro [$inst getBBox]
    set macro_low [expr {$edge in {west east} ? [$macro yMin] : [$macro xMin]}]
    set macro_high [expr {$edge in {west east} ? [$macro yMax] : [$macro xMax]}]
    if {$high >= $macro_low && $low <= $macro_high} {
      incr blocked_pins
      puts [format "  %s at %.3f um stands at %s" $name [microns $along] [plain_name $inst]]
    }
  }
  dict lappend spans $group $along
}
check {$signal_pins > 0 && $side_misses == 0} "$signal_pins signal pins on their planned edges and layers ($side_misses off)"
check {$track_misses == 0} "every pin on a routing track of its layer ($track_misses off)"
check {$blocked_pins == 0} "no pin where a macro stands at its edge ($blocked_pins found)"

# Groups in order along an edge
proc in_order {groups} {
  set ok 1
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set lower [lindex $groups [expr {$index - 1}]]
    set upper [lindex $groups $index]
    if {![dict exists $::spans $lower] || ![dict exists $::spans $upper]} {
      puts "  no pins in group [expr {[dict exists $::spans $lower] ? $upper : $lower}]"
      set ok 0
      continue
    }
    if {[tcl::mathfunc::max {*}[dict get $::spans $lower]] >= [tcl::mathfunc::min {*}[dict get $::spans $upper]]} {
      puts "  $lower pins reach past $upper pins"
      set ok 0
    }
  }
  return $ok
}

check {[in_order {lane0 lane1 clock lane2 lane3}]} \
  "west pins by lane from the south, tx_valid and core_clk between lanes 1 and 2"
check {[in_order {response shared request}]} "east pins: response port, shared inputs, request port from the south"
if {$queues_found && [dict exists $spans response] && [dict exists $spans request] && [dict exists $spans shared]} {
  set response_top [tcl::mathfunc::max {*}[lmap inst $queue(response) { expr {[[$inst getBBox] yMax]} }]]
  set request_bottom [tcl::mathfunc::min {*}[lmap inst $queue(request) { expr {[[$inst getBBox] yMin]} }]]
  set east_pins [concat [dict get $spans response] [dict get $spans shared] [dict get $spans request]]
  set low [tcl::mathfunc::min {*}$east_pins]
  set high [tcl::mathfunc::max {*}$east_pins]
  check {$low > $response_top && $high < $request_bottom} \
    [format "east pins from %.3f to %.3f um, between the queue pairs at %.3f and %.3f um" \
      [microns $low] [microns $high] [microns $response_top] [microns $request_bottom]]
} else {
  miss "east pins between the queue pairs: queues or pin groups missing"
}

# Passed pins meet their partners
# Block k's ring_out and scan_out meet block k+1's ring_in and scan_in across
# the abutted edge, so each pair must have the same x and shape.
set partners [list ring_out_valid ring_in_valid]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend partners "ring_out_data\[$bit\]" "ring_in_data\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend partners "scan_out\[$bit\]" "scan_in\[$bit\]"
}
set apart 0
foreach {out in} $partners {
  set out_term [$block findBTerm $out]
  set in_term [$block findBTerm $in]
  if {$out_term eq "NULL" || $in_term eq "NULL" || [pin_box $out_term] eq "" || [pin_box $in_term] eq ""} {
    incr apart
    puts "  $out or $in has no pin"
    continue
  }
  set out_box [pin_box $out_term]
  set in_box [pin_box $in_term]
  if {[$out_box xMin] != [$in_box xMin] || [$out_box xMax] != [$in_box xMax]
      || [[$out_box getTechLayer] getName] ne [[$in_box getTechLayer] getName]} {
    incr apart
    puts [format "  %s at x %.3f um %s, %s at x %.3f um %s" $out [microns [expr {([$out_box xMin] + [$out_box xMax]) / 2}]] \
      [[$out_box getTechLayer] getName] $in [microns [expr {([$in_box xMin] + [$in_box xMax]) / 2}]] \
      [[$in_box getTechLayer] getName]]
  }
}
check {$apart == 0} "[expr {[llength $partners] / 2}] passed pins at the x of their partners ($apart apart)"

# Layers
# Signal pins and wires on M7 and below, M8 and M9 for the supplies only
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    incr high_signal
  }
}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box ne "" && [[$box getTechLayer] getName] in {M8 M9} && [$bterm getSigType] ni {POWER GROUND}} {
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

# Nets reached from a net through buffers and inverters, which repair may put
# on a chain, and through the cells named in passes
proc reach {net passes} {
  set reached [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp "^(BUF|INV|HB$passes)" [[$inst getMaster] getName]]} { continue }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $reached} {
            lappend next_frontier [$output getNet]
            lappend reached [$output getNet]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $reached
}

proc pin_on {nets pin pattern} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# The end of a chain: a lockup latch on the last flop's clock, then the port.
# The latch holds the last bit for half a cycle, since the next block's chain
# shifts on a clock from another pin. Its scan_en gate and the port buffer
# pass through.
proc chain_end {last index} {
  set latch [pin_on [reach [[$last findITerm QN] getNet] ""] D DLL*]
  if {$latch eq ""} {
    return "no lockup latch after [$last getName]"
  }
  if {[clock_root $latch] ne [clock_root $last]} {
    return "lockup latch [$latch getName] on [clock_root $latch], its chain on [clock_root $last]"
  }
  foreach net [reach [[$latch findITerm Q] getNet] "|AND"] {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return ""
      }
    }
  }
  return "lockup latch [$latch getName] does not reach scan_out\[$index\]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set covered 0
set chain_misses 0
set chain_roots {}
for {set index 0} {$index < 16} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    incr chain_misses
    puts "  chain $index has no scan ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set roots {}
  set last ""
  while {$length <= 100000} {
    set next [pin_on [reach $net ""] SI SDFH*]
    if {$next eq ""} { break }
    incr length
    dict set roots [clock_root $next] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  incr covered $length
  set root_list [dict keys $roots]
  if {$length == 0} {
    incr chain_misses
    puts "  chain $index reaches no flop"
    continue
  }
  set end [chain_end $last $index]
  if {$end ne ""} {
    incr chain_misses
    puts "  chain $index broken after $length flops: $end"
  } elseif {[llength $root_list] != 1} {
    incr chain_misses
    puts "  chain $index mixes clocks: $root_list"
  } elseif {[regexp {(^|[./])meta([\[._$]|$)} [plain_name $last]]} {
    incr chain_misses
    puts "  chain $index ends on synchronizer first stage [plain_name $last]"
  } else {
    dict set chain_roots $index [lindex $root_list 0]
    puts "  chain $index: $length flops on [lindex $root_list 0], lockup latch at the end"
  }
}
check {$chain_misses == 0} \
  "16 chains from scan_in to scan_out, each on one clock, ending in a lockup latch and not on a synchronizer first stage"
check {$covered == $scan_flops} "chains hold all $scan_flops scan flops ($covered stitched)"

# Chains 0 to 3 shift the lanes, chain 4 the ring and chains 5 to 15 the
# core, as the scan pins of the north and south edges are placed.
set domains_ok 1
for {set index 0} {$index < 16} {incr index} {
  set planned [expr {$index < 4 ? "rx_clk$index" : ($index == 4 ? "ring_clk" : "core_clk")}]
  if {![dict exists $chain_roots $index] || [dict get $chain_roots $index] ne $planned} {
    set domains_ok 0
    puts "  chain $index on [expr {[dict exists $chain_roots $index] ? [dict get $chain_roots $index] : {no clock}}], planned $planned"
  }
}
check {$domains_ok} "chains 0 to 3 on rx_clk0 to rx_clk3, chain 4 on ring_clk, chains 5 to 15 on core_clk"
set scan_enable [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_enable getITerms]]
check {$direct <= 32} "scan_en drives $direct pins directly (buffered, at most 32)"

puts "check_floorplan: $checks checks, $misses misses"
if {$misses > 0} {
  exit 1
}
exit 0
