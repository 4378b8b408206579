# Synthesis of smr at the slow corner, run from the project root by synth.mk

set settings [dict create top smr window 16 out build/smr/synth sdc constraints/smr_func.sdc files {} vts {LVT RVT SLVT}]
foreach {key value} $argv {
    if {![dict exists $settings $key]} { error "unknown setting $key" }
    dict set settings $key $value
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
set_thread_count 4

# Standard cells at SS, then the macros, whose Liberty is typical only
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts [dict get $settings vts]
foreach vt $vts {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Technology and cell views for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells kept out of the netlist
# The layout's scan step swaps each DFFHQN for an SDFH, so only flops with a scan
# twin may appear. ICGx1_ASAP7_75t_R stays because smr_clock_gate instantiates it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers kept one to one with the RTL, in the same polarity
set_register_policy keep
set_keep_registers

# Every macro stays, also one whose outputs a build leaves unread. The CRC is
# written bit by bit, so XOR networks and single-bit chains are rebuilt as trees,
# or the frame CRC stays about 60 gates deep.
set_design_rules -same_polarity -keep_macros -rebuild {parities chains}

# Sources and constraints
read_slang -top $top -G WINDOW=[dict get $settings window] {*}[dict get $settings files]
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Each functional reset keeps its own net, so that the scan bypass stays one gate
# between pin, synchronizer and test_mode. Merged into the logic behind it, the raw
# reset pin would reach functional flops through gates that case analysis cannot cut.
set_dont_touch [get_nets {u_rst.domain_rst[*]}]

synthesize -stages $out/stages
write_netlist $out/$top.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 3 > $out/worst_paths.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -path_count 5 > $out/paths_to_$name.txt
}

# Endpoints that no constraint reaches, leaving out those tied to a constant
set tied {}
foreach tie [get_cells -filter "ref_name =~ TIE*"] {
    foreach pin [get_pins -of_objects $tie -filter "direction == output"] {
        dict set tied [get_full_name [$pin net]] 1
    }
}
foreach buffer [get_cells -filter is_buffer] {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    if {![dict exists $tied [get_full_name [$input net]]]} continue
    dict set tied [get_full_name [[get_pins -of_objects $buffer -filter "direction == output"] net]] 1
}
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
foreach macro [get_cells -filter is_macro] {
    lappend endpoints {*}[get_pins -of_objects $macro -filter "direction == input && !is_clock"]
}
set untimed {}
foreach endpoint $endpoints {
    if {[get_property $endpoint slack_max] < 1e29} continue
    if {[get_property $endpoint is_port]} {
        set net [get_full_name $endpoint]
    } else {
        set net [get_full_name [$endpoint net]]
    }
    if {![dict exists $tied $net]} { lappend untimed [get_full_name $endpoint] }
}
set report [open $out/unconstrained.txt w]
puts $report [join [lsort -unique $untimed] \n]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Counts of standard cells, with buffers and ties aside as the size check takes them
set total 0
set logic 0
set slvt 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_SL $master]} { incr slvt }
    if {[get_property $cell is_buffer] || [string match TIE* $master]} continue
    incr logic
}
set summary [open $out/counts.txt w]
puts $summary "window [dict get $settings window]"
puts $summary "cells $total"
puts $summary "logic_cells $logic"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $total}]]
puts $summary [format "area_um2 %.1f" $area]
close $summary
