# Read path timing at the slow corner

source [file join [file dirname [info script]] read_layout.tcl]

# Read the slow corner and the flow's constraints, with wires estimated from placement
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst setup path through the given pins of each memory
proc read_path_slack {label pattern} {
    set worst 1e9
    set ::read_pins {}
    for {set index 0} {$index < 8} {incr index} {
        set pins [get_pins "g_page\\\[$index\\\].u_page_ram.u_sram/$pattern"]
        lappend ::read_pins {*}$pins
        set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            puts [format "%-14s memory %d  no path" $label $index]
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        puts [format "%-14s memory %d  slack %7.3f ns  to %s" $label $index $slack \
            [get_full_name [get_property $end endpoint]]]
    }
    puts [format "%-14s worst   slack %7.3f ns" $label $worst]
    return $worst
}

# Read data from the falling-edge read to the capture register
set data [read_path_slack read_data dout1*]
report_checks -through $::read_pins -path_delay max -format full_clock_expanded -digits 3

# Read address into the memories, and into the copies where a stack has its own
set address [read_path_slack read_address addr1*]
set copies [get_cells -quiet g_read*]
if {[llength $copies] > 0} {
    report_checks -to [get_pins -of_objects $copies -filter "direction == input"] -path_delay max -digits 3 -format end
}
