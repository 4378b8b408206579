source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]

# Markers of the routed database
detailed_route -check_only -output_drc $pnr_dir/route_eco_before.rpt

# Nets named by a marker
# A marker between two obstructions names no net, and no reroute can mend it,
# so the stage stops on one rather than hand it on to fill and the GDS.
proc marked_nets {report} {
  set nets {}
  set unnamed 0
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    incr markers
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
      set named 1
    }
    if {!$named} {
      incr unnamed
    }
  }
  close $file
  return [list $markers $unnamed [lsort -unique $nets]]
}

lassign [marked_nets $pnr_dir/route_eco_before.rpt] markers unnamed names
puts "route_eco: $markers markers, $unnamed without a net, nets: $names"
if {$unnamed > 0} {
  error "$unnamed markers lie between obstructions only"
}

# Reroute the marked nets
# Removed nets get new guides from an incremental global route first. V1 vias are
# kept inside the M1 pins, because a via set beside a pin and joined to it by a short
# M1 stub broke M1 corner spacing against the pin's own foot (B2 of AOI221x1), and
# without this the reroute only moved those markers to the nets' other such pins.
if {$markers > 0} {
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
}

detailed_route -check_only -output_drc $pnr_dir/route_eco_after.rpt
lassign [marked_nets $pnr_dir/route_eco_after.rpt] left unnamed names
puts "route_eco: $left markers left"
if {$left > 0} {
  error "$left router markers left after the reroute"
}

save_stage route_eco
