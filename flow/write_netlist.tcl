# Placed netlist without tap cells, for the equivalence check
source [file join [file dirname [info script]] setup.tcl]

write_verilog -remove_cells {TAPCELL*} $pnr_dir/placed.v
