# Hand-off views of the routed block: its abstract and netlists, the constraints for the
# chip level, or one corner's timing model and parasitics

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

if {$::env(HANDOFF_VIEW) eq "abstract"} {
  read_db $::env(PNR_DIR)/$::env(PNR_FROM).odb
  set block [ord::get_db_block]

  # Netlists
  write_verilog -remove_cells {TAPCELL* FILLER*} $handoff_dir/smr.v
  write_verilog $handoff_dir/smr_physical.v

  # Supply pins on M8 and M9
  # The grid made pins of the M9 straps only. The M8 straps join them here, in this
  # session alone, so that the top can land its mesh on either layer.
  foreach name {VDD VSS} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # Signals run on M1 to M7 all over the core, so each of those layers is blocked over
  # the whole die and no top wire enters the block. The writer blocks M8 and M9 too,
  # though they hold only the supply pins, so those two blockages are taken out.
  set written $handoff_dir/smr_written.lef
  write_abstract_lef -bloat_occupied_layers $written
  set source [open $written]
  set abstract [open $handoff_dir/smr.lef w]
  set in_blockage 0
  set dropping 0
  while {[gets $source line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_blockage 1
    } elseif {$in_blockage && [lindex $words 0] eq "END"} {
      set in_blockage 0
      set dropping 0
    } elseif {$in_blockage && [lindex $words 0] eq "LAYER"} {
      set dropping [expr {[lindex $words 1] in {M8 M9}}]
    }
    if {!$dropping} {
      puts $abstract $line
    }
  }
  close $source
  close $abstract
  file delete $written

} elseif {$::env(HANDOFF_VIEW) eq "constraints"} {
  source [file join [file dirname [info script]] corners.tcl]

  # Constraints for the chip level
  # The block's SDC sets its port budgets through the sign-off helper, against the
  # register nearest the mean clock arrival. The timer writes them back as plain SDC
  # with that register's clock pin named, so that the top needs no helper.
  # The helper picks the register nearest the mean clock arrival as the timer sees the
  # tree when the SDC is read. Without parasitics it saw the tree without its wires and
  # named another register than sign-off does (u_tx.tx_data[101] at SS, 11.2 ps before
  # the mean), so the corner's parasitics are read first, as sign-off times the layout.
  if {[llength $corners] != 1} {
    error "handoff: one corner a session, not $corners"
  }
  read_spef $handoff_dir/smr_[lindex $corners 0].spef
  read_constraints 1 $::env(HANDOFF_SDC_SOURCE)
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

} else {
  source [file join [file dirname [info script]] corners.tcl]

  # With two corners loaded the fast model takes figures of the slow one, such as its
  # minimum periods, so each corner gets a session of its own.
  if {[llength $corners] != 1} {
    error "handoff: one corner a session, not $corners"
  }
  set corner [lindex $corners 0]
  set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]

  if {$mode eq "func"} {
    # Parasitics
    # The extraction feeds the written file only: the timer sees the wires once the
    # file is read, which comes before the constraints, so that the port budgets count
    # from the register that sign-off names. Read once more after the constraints, as
    # in the routed timing stage, because loads that the SDC sets after a read are
    # timed wrongly until the next one.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff_dir/smr_$corner.spef
    read_spef $handoff_dir/smr_$corner.spef
    read_constraints
    read_spef $handoff_dir/smr_$corner.spef
    set model smr_$corner

  } elseif {$mode eq "shift"} {
    # The shift model times the same layout, so it reads the parasitics that the
    # corner's func session wrote, before and after the shift constraints.
    read_spef $handoff_dir/smr_$corner.spef
    read_constraints
    read_spef $handoff_dir/smr_$corner.spef
    set model smr_shift_$corner

  } else {
    error "handoff: no timing model for mode $mode"
  }

  # Timing model
  write_timing_model -corner $corner -library_name $model $handoff_dir/$model.lib
}
