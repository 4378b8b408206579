# smr, functional mode

set constraints [file dirname [info script]]
source $constraints/grades.sdc
source $constraints/clocks_func.sdc

# Test pins held at their functional values
# In func the reset synchronizers are not bypassed and scan is off, so both
# test inputs are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/ports_func.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
