# Placed layout with another power grid

# Read the placed layout and the settings of the grid to build
source [file join [file dirname [info script]] read_layout.tcl]
if {![info exists ::env(REGRID_DEF)]} {
    puts "FAIL: REGRID_DEF not given"
    exit 1
}
set block [ord::get_db_block]

# Remove the grid's wires, and keep the cells, their rails' nets and the memories
set removed 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL: supply net $name not found"
        exit 1
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
        incr removed
    }
}
puts "regrid: $removed special wires removed"

# Build the grid of the flow with the settings given
source [file join [file dirname [info script]] .. flow pdn.tcl]
pdngen
foreach name {EVB_MET4_WIDTH EVB_MET4_PITCH EVB_MET5_WIDTH EVB_MET5_PITCH} {
    puts "regrid: $name $::env($name)"
}
write_def $::env(REGRID_DEF)
puts "regrid: wrote $::env(REGRID_DEF)"
