source [file join [file dirname [info script]] setup.tcl]
read_constraints
source [file join [file dirname [info script]] sram_lead.tcl]
set_sram_leads

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF* DFF*}
estimate_parasitics -placement

# SRAM pins held constant
# Synthesis leaves one tie cell of each value for the whole block, and repair
# gives every load its own, about 600 of them on the SRAMs' write masks and unused
# data bits. Each SRAM's held pins share one tie cell for every 16 neighbours
# instead (80 fF), and those nets are kept whole.
set block [ord::get_db_block]
set tie_group 16
set tie_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend held [[$driver getInst] getMaster] [list $y $x $iterm]
      }
    }
  }
  dict for {master pins} $held {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
      set group [lrange $pins $first [expr {$first + $tie_group - 1}]]
      set name tie_sram_$tie_count
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block tienet_sram_$tie_count]
      [lindex [$tie getITerms] [lsearch -exact [lmap term [$tie getITerms] {$term isOutputSignal}] 1]] connect $net
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign $pin y x iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      set_dont_touch [get_nets tienet_sram_$tie_count]
      incr tie_count
    }
  }
}
global_connect
puts "repair: $tie_count tie cells hold the SRAMs' constant pins"

# Port buffers
# Sign-off wants a buffer at every port that switches. Clock inputs and the
# ports that both modes hold by case analysis (test_mode, scan_en) get none.
buffer_ports -inputs -outputs

# Design rules, then setup with the constraints read afresh
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage repair
