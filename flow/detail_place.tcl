source [file join [file dirname [info script]] setup.tcl]

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
