# Tie cell padding

# Keep a site free on each side of the tie cells, whose diffusion breaks the
# n-well rule beside some neighbours.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Timing settings of the tools for this stage
if {[info exists ::env(EVB_STAGE_SETUP)]} {
    source $::env(EVB_STAGE_SETUP)
}
