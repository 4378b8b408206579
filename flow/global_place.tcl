source [file join [file dirname [info script]] setup.tcl]
read_constraints
source [file join [file dirname [info script]] sram_lead.tcl]
set_sram_leads

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF* DFF*}

global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

save_stage global_place
