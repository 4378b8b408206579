# Kit and paths of the stages behind placement, with the slow and fast corners

set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir

read_db $pnr_dir/$::env(PNR_FROM).odb

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# Corners of the session: ss for setup and hold, ff for hold. A report takes one
# corner a session, because a second one loaded moves the first one's latencies.
set corners [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : "ss ff"}]
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  # The SRAMs have one typical view, which serves both corners
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF* DFF*}

# Constraints with the tree's latencies. The port budgets count from the mean arrival
# at the registers once clock_tree_built is set, which the SDC reads.
proc read_constraints {{tree_built 1} {sdc ""}} {
  set ::clock_tree_built $tree_built
  read_sdc [expr {$sdc eq "" ? $::env(SMR_SDC) : $sdc}]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Shift mode for the rest of the session
# Removal at the reset synchronizers is timed only in shift, where the raw reset
# pins keep their early checks, and the scan_en tree has slews only with scan_en
# free. The timer keeps one mode here, so the func constraints are dropped.
set shift_sdc [file join [file dirname [info script]] smr_shift_flow.sdc]
proc enter_shift_mode {} {
  set_mode shift
  read_constraints 1 $::shift_sdc
}
