# Read the hand-off views back into the programs that consume them

set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "views: $text"
}

proc finish {summary} {
  if {[llength $::faults]} {
    puts "views: FAIL $summary"
    exit 1
  }
  puts "views: PASS $summary"
}

proc read_corner_libraries {corner} {
  set tag [string toupper $corner]
  set lib_dir $::platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

if {$view eq "abstract"} {
  set abstract $::env(VIEW_LEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $abstract
  set db [ord::get_db]
  set master [$db findMaster smr]
  if {$master eq "NULL"} {
    fault "$abstract has no macro smr"
    finish $abstract
  }

  # A top with one instance of the block
  # Its origin lies on a multiple of every routing pitch (36, 48 and 64 nm), so the
  # pins fall on the top's tracks as they did on the block's own.
  set chip [odb::dbChip_create $db [$db getTech]]
  set top [odb::dbBlock_create $chip smr_top]
  set margin 9792
  $top setDieArea [odb::Rect x 0 0 [expr {[$master getWidth] + 2 * $margin}] \
                     [expr {[$master getHeight] + 2 * $margin}]]
  set instance [odb::dbInst_create $top $master u_smr]
  $instance setLocation $margin $margin
  $instance setPlacementStatus FIRM
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    set net [odb::dbNet_create $top [$terminal getName]]
    odb::dbITerm_connect [$instance findITerm [$terminal getName]] $net
  }
  source $platform/openRoad/make_tracks.tcl

  # Router's pin access
  pin_access
  set pins 0
  set reached 0
  foreach terminal [$instance getITerms] {
    if {[$terminal getNet] eq "NULL"} continue
    incr pins
    if {[llength [$terminal getPrefAccessPoints]]} {
      incr reached
    } else {
      fault "pin [[$terminal getMTerm] getName] has no access point"
    }
  }
  if {$pins == 0} {
    fault "no signal pins"
  }
  finish "$abstract $reached of $pins signal pins reached by the router"

} elseif {$view eq "model"} {
  # The func model of a corner is smr_CORNER, its shift model smr_shift_CORNER
  set library $::env(VIEW_MODEL)
  set model $handoff_dir/$library.lib
  read_liberty $model
  set cell [get_lib_cells -quiet $library/smr]
  if {$cell eq ""} {
    fault "$model has no cell smr"
    finish $model
  }
  set pins [llength [get_lib_pins $library/smr/*]]
  set arcs [llength [$cell timing_arc_sets]]
  if {$pins != $::env(VIEW_PORTS)} {
    fault "$model has $pins pins, the netlist $::env(VIEW_PORTS) ports"
  }
  if {$arcs == 0} {
    fault "$model has no timing arcs"
  }
  finish "$model cell smr, $pins pins, $arcs timing arc sets"

} elseif {$view eq "netlist"} {
  set corner $::env(VIEW_CORNER)
  set sdc $::env(VIEW_SDC)
  read_corner_libraries $corner
  read_verilog $handoff_dir/smr.v
  link_design smr

  # A port budget against the mean clock arrival needs the built tree, and its wires
  # read first, as sign-off times the layout; the parasitics are read again after the
  # constraints for the loads that they set
  read_spef $handoff_dir/smr_$corner.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $handoff_dir/smr_$corner.spef

  # Parasitics
  # An output that drives nothing, such as an SRAM's unused read bit, has no wire and
  # so no entry. Every driver with a load must be annotated.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  set loaded 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      continue
    }
    if {$line eq ""} continue
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      set pin [get_ports -quiet $line]
    }
    if {$pin eq ""} {
      fault "unannotated driver $line is not in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    }
    if {[llength $loads]} {
      fault "driver $line has [llength $loads] loads and no parasitics"
      incr loaded
    } else {
      incr unloaded
    }
  }

  # Slack per clock and per port, for the comparison of the written constraints with
  # their source
  set table [open $::env(VIEW_SLACK) w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach side {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1 -to [get_clocks $clock]] {
        get_property $path slack
      }]
      set slack [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts $table "clock,$clock,$side,$slack"
    }
  }
  foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
    foreach side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      puts $table "port,$port,$side,[expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]"
    }
  }
  foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    foreach side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      puts $table "port,$port,$side,[expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]"
    }
  }
  close $table
  finish "$sdc with smr_$corner.spef, drivers without parasitics: $unloaded without a load, $loaded with loads"
} else {
  error "views: no view $view"
}
