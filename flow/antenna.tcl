# Antenna repair on the global routes

# Repair with a margin, because the page memories' own antenna values are only estimates
repair_antennas -iterations $::env(EVB_ANTENNA_ITERATIONS) -ratio_margin $::env(EVB_ANTENNA_MARGIN)
check_placement -verbose
check_antennas
