# Timing repair after detailed placement

# Repair setup at the slow corner on placement wires
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repaired cells
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
