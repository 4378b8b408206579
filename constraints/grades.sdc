# Periods and port budgets of the two speed grades, in ps

# The 1,250 MHz grade runs the core and the lanes 20/17 faster than the standard grade,
# so a frame still takes 2.66 core cycles, and each port keeps its share of the period.
# The ring, scan shift, uncertainty, derates, drivers and loads are the same in both.
set grade_table {
    standard {core 941 lane 1249.7 rx_input 500 tx_output 470 north_input 380 north_output 425}
    1250     {core 800 lane 1062.3 rx_input 425 tx_output 400 north_input 325 north_output 360}
}

# The grade comes from the sign-off mode's variable or from the flow's environment, and
# there is no default, so that no run takes a grade that it did not ask for.
if {[info exists ::SMR_GRADE]} {
    set grade_name $::SMR_GRADE
} elseif {[info exists ::env(SMR_GRADE)]} {
    set grade_name $::env(SMR_GRADE)
} else {
    error "SMR_GRADE is not set; it must be one of: [dict keys $grade_table]"
}
if {![dict exists $grade_table $grade_name]} {
    error "SMR_GRADE $grade_name is not one of: [dict keys $grade_table]"
}
set grade [dict get $grade_table $grade_name]
