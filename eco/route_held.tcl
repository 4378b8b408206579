# Routes the ECO's nets in a scratch design in which every other net's wiring is
# special, so that the router leaves it where it is. The new wiring stays on M6 and
# below, so that the masks from M7 up are those of 2.0.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_HELD_DEF)

set_routing_layers -signal M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose

# Without timing, since the scratch design has no libraries
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -no_timing \
  -output_drc $::env(ECO_ROUTED_DEF).drc -verbose 1
write_def $::env(ECO_ROUTED_DEF)
