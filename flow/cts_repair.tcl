# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(EVB_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(EVB_STAGE_SETUP)]} {
    source $::env(EVB_STAGE_SETUP)
}

# Leave scan_en free in the flow, so that shift paths get hold repair too.
# Sign-off holds it in each mode by case analysis. test_mode stays 0, since
# shift mode holds the resets that its reset bypass would open.
unset_case_analysis [get_ports scan_en]

# Freed, scan_en opens paths to the scan outputs that only shift mode at
# 25 MHz times for setup. Keep them out of setup repair at the functional period.
set_false_path -setup -to [get_ports scan_out*]

# Repair setup, then hold at the fast corner
estimate_parasitics -placement
repair_timing_helper

# Legalize the repaired cells
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
