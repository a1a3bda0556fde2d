# Stage database as DEF

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

# Write the netlist too where asked, without the cells that hold no logic
if {[info exists ::env(LAYOUT_VERILOG)]} {
    write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(LAYOUT_VERILOG)
}
