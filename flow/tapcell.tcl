# Rows and well taps

# Cut the rows around the memories by their halo, then tap every row left
set halo $::env(EVB_MACRO_HALO)
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
