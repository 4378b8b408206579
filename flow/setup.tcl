# Kit, libraries and paths shared by every stage

set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir

proc read_kit_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $::platform/lef/$macro.lef
  }
}

proc load_stage {name} {
  read_db $::pnr_dir/$name.odb
}

# Every stage after the floorplan starts from the previous database
if {[info exists ::env(PNR_FROM)]} {
  load_stage $::env(PNR_FROM)
} else {
  read_kit_lefs
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# Setup corner only, since hold is closed after the clock tree
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

proc read_constraints {} {
  read_sdc $::env(SMR_SDC)
  source $::platform/setRC.tcl
}

proc find_macros_by {master_pattern path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    if {![string match $master_pattern [[$inst getMaster] getName]]} { continue }
    if {![string match $path_pattern [$inst getName]]} { continue }
    lappend found $inst
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
