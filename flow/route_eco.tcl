source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]

# Nets named by a marker, with the nets of pins beside it
# A marker between two obstructions names no net, and no reroute can mend it,
# so the stage stops on one rather than hand it on to fill and the GDS. At an
# SRAM's pin edge the two marked nets alone found no other way in, so the nets
# of every pin within 1.5 um of a marker are rerouted with them.
proc marked_nets {report} {
  set block [ord::get_db_block]
  set reach [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
  set nets {}
  set unnamed 0
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      incr markers
      set named 0
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
        set named 1
      }
      if {!$named} {
        incr unnamed
      }
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} { continue }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {int(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {int(($y0 + $y1) / 2 * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach || $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        set pin [$iterm getBBox]
        if {$x < [$pin xMin] - $reach || $x > [$pin xMax] + $reach || $y < [$pin yMin] - $reach || $y > [$pin yMax] + $reach} { continue }
        lappend nets [$net getName]
      }
    }
  }
  close $file
  return [list $markers $unnamed [lsort -unique $nets]]
}

# Hold on the routed wires
# On the routed wires sign-off's timer read up to 3.7 ps less hold than the flow's,
# and routing took up to 6 ps from the global-route estimate, so a register file's
# read address came to +7.6 ps after the repair to 17 ps on global routes. Hold is
# repaired once more on the extracted routes, to 15 ps at the ends that miss.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/route_eco.spef
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/route_eco.spef
}
read_constraints
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/route_eco.spef
}
report_worst_slack -min -digits 1
source $::env(ROUTED_HOLD_TCL)
report_worst_slack -min -digits 1

# Nets with a stub across a cell's V0
# The router joined two of its vias on one cell pin by an M1 stub across the pin, and
# the stub's M1 around the cell's V0 breaks the deck's V0.M1.AUX.3, which the router's
# own check does not hold. The nets that reroute_nets.txt lists are routed anew
# ahead of the marker rounds.
set listed {}
set listed_file [file join [file dirname [info script]] reroute_nets.txt]
if {[file exists $listed_file]} {
  set file [open $listed_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
      if {[$block findNet $name] eq "NULL"} {
        error "listed net $name not found"
      }
      lappend listed $name
    }
  }
  close $file
}

if {[llength $listed] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  foreach name $listed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -first_nets $listed \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $pnr_dir/route_listed_drc.rpt -verbose 1
  finish_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
  puts "route_eco: [llength $listed] listed nets routed anew: $listed"
}

# Reroute the marked nets, up to three rounds
# Removed nets get new guides from an incremental global route first. V1 vias are
# kept inside the M1 pins, because a via set beside a pin and joined to it by a short
# M1 stub broke M1 corner spacing against the pin's own foot (B2 of AOI221x1), and
# without this the reroute only moved those markers to the nets' other such pins.
# Markers of the routed database
set report $pnr_dir/route_eco_before.rpt
detailed_route -check_only -output_drc $report
for {set round 1} {$round <= 3} {incr round} {
  lassign [marked_nets $report] markers unnamed names
  puts "route_eco: round $round, $markers markers, $unnamed without a net, nets: $names"
  if {$markers == 0} { break }
  if {$unnamed > 0} {
    error "$unnamed markers lie between obstructions only"
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marked net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -first_nets $names \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $pnr_dir/route_eco_drc.rpt -verbose 1
  finish_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
  set report $pnr_dir/route_eco_after_$round.rpt
  detailed_route -check_only -output_drc $report
}

file copy -force $report $pnr_dir/route_eco_after.rpt
lassign [marked_nets $report] left unnamed names
puts "route_eco: $left markers left"
if {$left > 0} {
  error "$left router markers left after the reroute"
}

save_stage route_eco
