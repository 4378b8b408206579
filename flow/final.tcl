source [file join [file dirname [info script]] corners.tcl]

# ASAP7's technology LEF has no antenna rules, so this counts nothing unless the
# LEF changes
set antenna_count [check_antennas -report_file $pnr_dir/antenna.rpt]
puts "final: antenna violations $antenna_count"

# Fill cells of every Vt, and no decap cells, since decap cells placed after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Checks of the routed database
set wiring_faults [check_wiring]
puts "final: wiring faults $wiring_faults"
detailed_route -check_only -output_drc $pnr_dir/final_drc.rpt

# The DEF for sign-off is written before any extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $pnr_dir/final.v
