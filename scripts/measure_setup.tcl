# Layout, corner and constraints for the measurement scripts

set platform $::env(PLATFORM_DIR)
set stage $::env(MEASURE_STAGE)
set corner $::env(MEASURE_CORNER)
set def_file [file join $::env(PNR_DIR) $stage.def]
if {![file exists $def_file]} {
  puts "measure: no layout $def_file"
  exit 1
}

# Kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# The macros have a typical view only, which every corner reads.
set corner_names {ss SS tt TT ff FF}
if {![dict exists $corner_names $corner]} {
  puts "measure: unknown corner $corner"
  exit 1
}
set kit_corner [dict get $corner_names $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                      OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_sdc $::env(MEASURE_SDC)
source $platform/setRC.tcl

# Clocks are propagated once a tree exists. Before that a clock port drives
# every flop of its domain, and the slew that gives has nothing to do with
# the later tree. Propagation comes first, since the parasitics of ideal
# clock nets are not estimated.
set tree 1
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  if {$loads > 32} {
    set tree 0
    set no_tree_reason "port $clock drives $loads pins directly"
    break
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
} elseif {[info exists require_tree]} {
  puts "measure: no clock tree yet, $no_tree_reason"
  exit 1
}

# Parasitics from the routed wires where the layout has any, else from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  set spef [file rootname $::env(MEASURE_OUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from $routed routed nets"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Every loaded net must carry parasitics, except ideal clock nets before the
# tree. Unused adder and SRAM outputs drive no net and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "measure: no parasitic annotation report"
  exit 1
}
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set clocked [expr {[llength [get_property $pin clocks]] > 0}]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set clocked 0
    foreach clock [all_clocks] {
      if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
        set clocked 1
      }
    }
  } else {
    puts "measure: unannotated driver $name not found"
    exit 1
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} { continue }
  if {!$tree && $clocked} { continue }
  incr bare
  if {$bare <= 5} {
    puts "measure: no parasitics on [get_full_name $net], driven by $name"
  }
}
puts "measure: $stage at $corner, parasitics $parasitics, clocks [expr {$tree ? {propagated} : {ideal}}]"
if {$bare > 0} {
  puts "measure: $bare loaded nets without parasitics"
  exit 1
}
