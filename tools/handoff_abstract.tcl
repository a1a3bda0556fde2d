# Block abstract and netlists

read_db $::env(HANDOFF_DB)

# Keep exact shapes near the edges, where the top reaches the pins, and close the layers inside
write_abstract_lef -edge_detail $::env(HANDOFF_LEF_EDGE) $::env(HANDOFF_LEF)

# List the cells without signal pins: fill, taps and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
puts "handoff: [llength $physical] cells without signal pins left out of the logical netlist"

# Write the logical netlist and the physical one with supplies
write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd $::env(HANDOFF_VERILOG_PG)
