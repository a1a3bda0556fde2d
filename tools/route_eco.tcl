# Timing repair on the extracted routes

source $::env(EVB_STAGE_SETUP)

# Even out the routed clock tree, with the register clock pins held well under
# sign-off's 150 ps at the typical corner
repair_clock_tree -max_slew $::env(EVB_ECO_CLOCK_SLEW)

# Repair setup, hold, slew and capacitance on the routed wires, slew and
# capacitance with the flow's margins, since sign-off extracts at maximum RC.
# Each round routes and extracts its changes again, and rounds that lose are
# undone.
repair_routed_timing -setup_margin $::env(EVB_ECO_SETUP_MARGIN) -hold_margin $::env(EVB_ECO_HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair the antennas that the repair's new routes broke, and route again.
# The rounds above reroute long nets, and the flow's own antenna loop has
# already run before this hook.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(EVB_ANTENNA_ITERATIONS)} {
    repair_antennas -ratio_margin $::env(EVB_ANTENNA_MARGIN)
    detailed_route {*}$::all_args
    incr antenna_rounds
}
puts "routed repair: $antenna_rounds antenna rounds"
report_worst_slack -max
report_worst_slack -min
