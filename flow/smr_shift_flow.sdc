# Shift constraints as the flow's repair steps read them

# Sign-off holds scan_en at 1 in shift, and the timer then gives the scan_en
# buffer tree no transitions at all, so no repair step would see its slew. The
# flow reads the shift constraints with scan_en left free. test_mode stays held,
# because shift already times the raw reset paths that it selects.
source [file join [file dirname [info script]] .. constraints smr_shift.sdc]
unset_case_analysis [get_ports scan_en]
