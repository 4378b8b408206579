# Routes the ECO's nets in a scratch design in which every other net's wiring is
# special, so that the router leaves it where it is
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_HELD_DEF)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

# Without timing, since the scratch design has no libraries
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -no_timing \
  -output_drc $::env(ECO_ROUTED_DEF).route.drc -verbose 1

# Markers that the route leaves, mended as the 1.1 reroute stage mends them, with vias kept
# inside the M1 pins
puts "route_held: [finish_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1] markers left"
detailed_route -check_only -output_drc $::env(ECO_ROUTED_DEF).drc
write_def $::env(ECO_ROUTED_DEF)
