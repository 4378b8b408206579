# Hand-off views of the routed block: its abstract, or one corner's timing model and parasitics

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

if {$::env(HANDOFF_VIEW) eq "abstract"} {
  read_db $::env(PNR_DIR)/$::env(PNR_FROM).odb

  # Signals run on M1 to M7 all over the core and the grid takes M8 and M9, so each
  # layer in use is blocked over the whole die and no top wire enters the block.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/smr.lef

} else {
  source [file join [file dirname [info script]] corners.tcl]

  # With two corners loaded the fast model takes figures of the slow one, such as its
  # minimum periods, so each corner gets a session of its own.
  if {[llength $corners] != 1} {
    error "handoff: one corner a session, not $corners"
  }
  set corner [lindex $corners 0]

  # Parasitics
  # Read once more after the constraints, as in the routed timing stage, because
  # loads that the SDC sets after a read are timed wrongly until the next one.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff_dir/smr_$corner.spef
  read_constraints
  read_spef $handoff_dir/smr_$corner.spef

  # Timing model
  write_timing_model -corner $corner -library_name smr_$corner $handoff_dir/smr_$corner.lib
}
