# Standard cell utilization

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]

# Core area less the memories
lassign [plan_box [$block getCoreArea]] lx ly ux uy
set core [expr {($ux - $lx) * ($uy - $ly)}]
set macros 0.0
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macros [expr {$macros + [box_area [list [plan_box [$inst getBBox]]]]}]
        incr macro_count
    }
}

# All standard cells, taps and buffers included, fill and decap left out
set cells [counted_cells]
set area [plan_area $cells]
set free [expr {$core - $macros}]
set utilization [expr {100.0 * $area / $free}]

puts [format "core_area_um2          %12.0f" $core]
puts [format "macro_area_um2         %12.0f  (%d memories)" $macros $macro_count]
puts [format "free_area_um2          %12.0f" $free]
puts [format "cell_count             %12d" [llength $cells]]
puts [format "cell_area_um2          %12.0f" $area]
puts [format "utilization_pct        %12.2f" $utilization]

# The placement band of the flow, or the routed band where given
set low $::env(EVB_UTILIZATION_LOW)
set high $::env(EVB_UTILIZATION_HIGH)
if {[info exists ::env(UTILIZATION_BAND)]} {
    lassign $::env(UTILIZATION_BAND) low high
}
check [expr {$macro_count == 8}] "eight page memories found"
check [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.2f%% within %s%% to %s%%" $utilization $low $high]
check_end utilization
