# Slack of the page-allocation loop

foreach name {LAYOUT_SETTINGS LAYOUT_DB LAYOUT_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name not given or missing"
        exit 1
    }
}
source $::env(LAYOUT_SETTINGS)

# Read the placed database at the slow corner alone
read_db $::env(LAYOUT_DB)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time as the placement repair does
if {[info exists ::env(EVB_STAGE_SETUP)]} {
    source $::env(EVB_STAGE_SETUP)
}
estimate_parasitics -placement
puts "loop: $::env(LAYOUT_DB)"
report_worst_slack -max

# Start at the lag read: its slot decodes, the request valids and the lag fields
set starts [get_cells -regexp {u_alloc\.(decide_decode|steer_decode|request_valid)\[.*|u_alloc\.g_entry\[[0-9]+\]\.(lag|margin)(\[[0-9]+\])?\$.*}]
puts "loop: [llength $starts] start registers"

# End in each part of the loop that the swap decides
set groups {
    free_page    {u_alloc\.(lowest|highest|free_count|free_map)\[.*}
    link_write   {u_alloc\.(link_write|link_address|link_data)\[.*}
    entry_tail   {u_alloc\.g_entry\[[0-9]+\]\.tail\[.*}
    entry_other  {u_alloc\.g_entry\[[0-9]+\]\.(count|lag|margin|at_limit|near_limit|has_page|started|at_last|fill|head|last|successor|truncated|overflow)(\[[0-9]+\])?\$.*}
    commands     {u_alloc\.(command_|fetch_|stored_count|truncated_count|overflow_count).*}
}
set worst ""
foreach {name pattern} $groups {
    set ends [get_cells -regexp $pattern]
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "loop: %-12s %5d ends, no path" $name [llength $ends]]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "loop: %-12s %5d ends, worst slack %7.3f ns, %s to %s" $name [llength $ends] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pattern]
    }
}

# Show the worst of them in full
if {$worst ne ""} {
    puts [format "loop: worst slack %.3f ns" [lindex $worst 0]]
    report_checks -from $starts -to [get_cells -regexp [lindex $worst 1]] -path_delay max -fields {fanout cap slew} -digits 3
}
