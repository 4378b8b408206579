# Timing of the routed trial column at one corner and mode, from the block's model or flat

set platform $::env(PLATFORM_DIR)
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/smr/handoff"}]
set trial_dir $::env(TOP_TRIAL_DIR)
set side $::env(TOP_TRIAL_SIDE)
set corner $::env(TOP_TRIAL_CORNER)
set mode [expr {[info exists ::env(TOP_TRIAL_MODE)] ? $::env(TOP_TRIAL_MODE) : "func"}]
set table_path [expr {[info exists ::env(TOP_TRIAL_TABLE)] ? $::env(TOP_TRIAL_TABLE) : ""}]
set hop_path [expr {[info exists ::env(TOP_TRIAL_HOPS)] ? $::env(TOP_TRIAL_HOPS) : ""}]
set model [expr {[info exists ::env(TOP_TRIAL_MODEL)] ? $::env(TOP_TRIAL_MODEL) : "$views/smr_$corner.lib"}]
set top_spef [expr {[info exists ::env(TOP_TRIAL_SPEF)] ? $::env(TOP_TRIAL_SPEF) : "$trial_dir/smr_top.spef"}]
if {$side ni {model flat}} {
  error "top_trial: TOP_TRIAL_SIDE must be model or flat, not $side"
}
if {$hop_path ne "" && $side ne "flat"} {
  error "top_trial: the hops are timed flat only"
}

# Libraries of the corner
set tag [string toupper $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                   SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# Blocks as models, or their routed netlist under each instance
read_verilog $trial_dir/smr_top_routed.v
if {$side eq "model"} {
  read_liberty $model
} else {
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $views/smr.v
}
link_design smr_top
set blocks [lsort -dictionary [lmap cell [get_cells u_smr*] { get_full_name $cell }]]

# Constraints
# The top's clocks serve both sides. The block's exceptions bound its crossings
# between registers and the paths from its reset pins, and no path timed here
# passes through them, so only its derates are added on the flat side, for the
# 10% on its SRAMs.
source [file join [file dirname [info script]] clocks.tcl]
if {$side eq "flat"} {
  source [file join [file dirname [info script]] .. .. constraints derates.sdc]
}
set_propagated_clock [all_clocks]

# Parasitics
read_spef $top_spef
if {$side eq "flat"} {
  foreach instance $blocks {
    read_spef -path $instance $views/smr_$corner.spef
  }
}

proc picoseconds {seconds} {
  return [format %.2f [expr {1e12 * $seconds}]]
}

proc worst_path {arguments} {
  set worst ""
  foreach path_end [find_timing_paths {*}$arguments -group_path_count 4] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# A driver without parasitics is timed as if its wire were ideal. One that
# drives nothing, such as a capture register's QN or an unused SRAM read bit,
# has no wire and is let pass.
set faults {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} continue
  set driver [get_pins -quiet $line]
  if {$driver eq ""} {
    set driver [get_ports -quiet $line]
  }
  if {$driver eq ""} {
    lappend faults "unannotated driver $line is not in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    incr unloaded
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads]} {
    lappend faults "driver $line has [llength $loads] loads and no parasitics"
  } else {
    incr unloaded
  }
}
puts "top_trial: $side $mode $corner, drivers without parasitics and without a load: $unloaded"

# Interface of each block
# Every data port of every block against the top register on its own clock,
# in func mode only.
if {$table_path ne ""} {
  if {$mode ne "func"} {
    error "top_trial: the interface is timed in func mode only"
  }
  set table [open $table_path w]
  foreach fault $faults {
    puts $table "fault $fault"
  }
  set compared 0
  foreach instance $blocks {
    set number [string range $instance end end]
    set port_clocks [list {req_* resp_* tx_*} core_clk]
    foreach lane {0 1 2 3} {
      lappend port_clocks rx_data$lane* smr${number}_rx_clk$lane
    }
    foreach {patterns clock} $port_clocks {
      foreach pattern $patterns {
        foreach pin [get_pins $instance/$pattern] {
          set name [get_full_name $pin]
          set direction [get_property $pin direction]
          if {$direction eq "input"} {
            set group "$clock:in"
            set selector [expr {$side eq "model" ? "-to" : "-through"}]
          } else {
            set group "$clock:out"
            set selector "-through"
          }
          set fields [list port $name $group]
          foreach {check delay} {setup max hold min} {
            set path [worst_path [list $selector $pin -path_delay $delay]]
            if {$path eq ""} {
              lappend fields $check none -
              continue
            }
            # The top register of the path, the same on both sides
            if {$direction eq "input"} {
              set register [get_full_name [get_property $path startpoint]]
            } else {
              set register [get_full_name [get_property $path endpoint]]
            }
            lappend fields $check [picoseconds [$path slack]] $register
          }
          puts $table [join $fields " "]
          incr compared
        }
      }
    }
  }
  puts $table "end $side $corner $compared ports"
  close $table
  puts "top_trial: $side $corner, $compared ports timed"
}

# Hops between blocks
if {$hop_path ne ""} {
  source [file join [file dirname [info script]] hops.tcl]
}
