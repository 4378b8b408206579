source [file join [file dirname [info script]] corners.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
  -output_drc $pnr_dir/route_drc.rpt -verbose 1

# Markers that the router's own rounds leave
set markers [finish_route]
puts "detail_route: $markers markers after finish_route"

save_stage detail_route
