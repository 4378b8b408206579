# The ECO's database again, from the DEF into which its routed nets were put back
set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_SPLICED_DEF)

# The supply rules of the floorplan, which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $pnr_dir/eco_route.odb
write_def $pnr_dir/eco_route.def
