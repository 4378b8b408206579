# smr, scan shift mode

set constraints [file dirname [info script]]
source $constraints/grades.sdc
source $constraints/clocks_shift.sdc

# Test pins held at their shift values
# Shift runs with every chain enabled and the reset synchronizers bypassed, so
# both test inputs are held high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/ports_shift.sdc

# The crossing bounds stay in shift. The paths that they cover carry functional
# data, which no flop captures while scan_en is high.
source $constraints/crossings.sdc
