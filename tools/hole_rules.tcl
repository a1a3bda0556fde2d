# Hole-area rules for the router and its checker
#
# laypnr's read_rule_lef adds the rules of flow/hole_rules.lef (minimum hole
# areas on met3 to met5, which the platform's technology LEF lacks) to the
# loaded technology. drt::check_drc and detailed_route then hold them. The
# base flow sources this file before detailed routing and in the routed ECO,
# and the narrow outline ECO after each read_db of its route and finish stages.
read_rule_lef $::env(EVB_HOLE_RULES_LEF)
