source [file join [file dirname [info script]] setup.tcl]

# Scan flop swap
# Every plain flop becomes the SDFH of the same drive and threshold. The
# reset synchronizer flops with asynchronous reset have no scan twin and stay
# plain. SE goes to scan_en now and SI is stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  } elseif {[string match DFF* $master_name]} {
    error "no scan twin for [$inst getName] ($master_name)"
  } else {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept asynchronous reset flops kept plain"
global_connect

save_stage scan_swap
