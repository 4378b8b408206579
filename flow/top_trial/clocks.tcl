# Functional clocks of the trial top, in ps, at the grade that SMR_GRADE names

source [file join [file dirname [info script]] .. .. constraints grades.sdc]
create_clock -name core_clk -period [dict get $grade core] [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period [dict get $grade lane] [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group rx_clk0 -group rx_clk1 -group rx_clk2 \
  -group rx_clk3 -group ring_clk

set_clock_uncertainty -setup 28 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins in func
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
