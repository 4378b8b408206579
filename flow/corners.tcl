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

proc set_wire_models {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Constraints with the tree's latencies. The port budgets count from the mean arrival
# at the registers once clock_tree_built is set, which the SDC reads.
proc read_constraints {{tree_built 1} {sdc ""}} {
  set ::clock_tree_built $tree_built
  read_sdc [expr {$sdc eq "" ? $::env(SMR_SDC) : $sdc}]
  set_wire_models
}

# Constraints after the tree, with the wires estimated first
# The SDC picks each port budget's reference register when it is read, so the
# wires must be known by then. Read on bare clock nets, the budgets counted from
# a register that sign-off does not pick. The second estimate takes in the port
# loads that the SDC sets.
proc read_timed_constraints {wires {sdc ""}} {
  set_wire_models
  estimate_parasitics -$wires
  read_constraints 1 $sdc
  estimate_parasitics -$wires
  report_references
}

# Each budget's reference register, as the constraints hold it, and its clock
# arrival at every corner, which scripts/reference_offsets.py compares with sign-off's
proc report_references {} {
  set mode [expr {[info exists ::current_mode] ? $::current_mode : "func"}]
  set written $::pnr_dir/references_$mode.sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  set text [read $file]
  close $file
  set references {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  if {![dict size $references]} {
    puts "reference: $mode none"
    return
  }
  dict for {clock pins} $references {
    set arrivals [::clock_arrival::sinks $clock]
    foreach name [dict keys $pins] {
      dict for {corner latencies} $arrivals {
        set time none
        dict for {sink latency} $latencies {
          if {[get_full_name $sink] eq $name} {
            set time [format %.2f $latency]
          }
        }
        puts "reference: $mode $clock $corner $name $time"
      }
    }
  }
}

# Shift mode for the rest of the session
# Removal at the reset synchronizers is timed only in shift, where the raw reset
# pins keep their early checks, and the scan_en tree has slews only with scan_en
# free. The timer keeps one mode here, so the func constraints are dropped.
set shift_sdc [file join [file dirname [info script]] smr_shift_flow.sdc]
proc enter_shift_mode {{wires placement}} {
  set_mode shift
  set ::current_mode shift
  read_timed_constraints $wires $::shift_sdc
}
