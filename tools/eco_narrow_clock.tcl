# Clock repair of the narrow outline ECO

# Even out the clock branches that moved out of the strip, with register clock
# pins aimed at the routed repair's slew. The narrow ECO holds every cell that
# it did not move under dont_touch here, so the rest of each tree stays as it was.
repair_clock_tree -max_slew $::env(EVB_ECO_CLOCK_SLEW)
