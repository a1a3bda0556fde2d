# Power grid

# Connect cells, taps and memories to the two supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on met1, met4 straps over the logic and channels, met5 over all.
# The met5 straps run to the die edge, where the grid is fed from the west and east.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(EVB_MET4_WIDTH) -pitch $::env(EVB_MET4_PITCH) -offset $::env(EVB_MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $::env(EVB_MET5_WIDTH) -pitch $::env(EVB_MET5_PITCH) -offset $::env(EVB_MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps to each memory's met4 ring, which blocks met4 straps above it
define_pdn_grid -name memory -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo [lrepeat 4 $::env(EVB_MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid memory -layers {met4 met5}
