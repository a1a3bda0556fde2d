# Pin placement

source [file join [file dirname [info script]] plan.tcl]
set plan [evb_plan]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [plan_dbu]
set die [dict get $plan die]
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
set vertical $::env(EVB_PIN_LAYER_NS)
set horizontal $::env(EVB_PIN_LAYER_EW)

# Track positions of a layer along one axis, in microns
proc track_list {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [plan_dbu]
    set values [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap value $values {expr {$value / double($dbu)}}]
}

# Place pins in order at targets, each on the free track nearest its target
proc place_on_tracks {names targets layer side die} {
    lassign $die die_lx die_ly die_ux die_uy
    set axis [expr {$side in {north south} ? "x" : "y"}]
    set tracks [track_list $layer $axis]
    set layer_object [[ord::get_db_tech] findLayer $layer]
    set width [expr {[$layer_object getWidth] / double([plan_dbu])}]
    set length 1.0
    set size [expr {$side in {north south} ? [list $width $length] : [list $length $width]}]
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set first [lindex $tracks 0]
    foreach name $names target $targets {
        set index [expr {round(($target - $first) / $step)}]
        for {set offset 0} {$offset < 1000} {incr offset} {
            set candidate [expr {$index + (($offset % 2) ? ($offset + 1) / 2 : -$offset / 2)}]
            if {![info exists ::pin_used($side,$candidate)]} {
                break
            }
        }
        set ::pin_used($side,$candidate) 1
        set position [lindex $tracks $candidate]
        switch $side {
            north { set location [list $position [expr {$die_uy - $length / 2}]] }
            south { set location [list $position [expr {$die_ly + $length / 2}]] }
            west { set location [list [expr {$die_lx + $length / 2}] $position] }
            east { set location [list [expr {$die_ux - $length / 2}] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# Spread targets evenly over a span
proc spread {count low high} {
    set targets {}
    for {set i 0} {$i < $count} {incr i} {
        lappend targets [expr {$low + ($high - $low) * ($i + 0.5) / $count}]
    }
    return $targets
}

# North: each column group's port above its FIFO, group 0 west
set span $::env(EVB_NORTH_PIN_SPAN)
for {set g 0} {$g < 8} {incr g} {
    set names [list "cg_valid\[$g\]"]
    for {set bit [expr {32 * $g}]} {$bit < 32 * $g + 32} {incr bit} {
        lappend names "cg_data\[$bit\]"
    }
    lappend names "cg_ready\[$g\]"
    set center [lindex [dict get $plan group_x] $g]
    place_on_tracks $names [spread [llength $names] [expr {$center - $span / 2}] [expr {$center + $span / 2}]] $vertical north $die
}

# West: the link block's ports in the middle band
lassign [dict get $plan middle_band] band_lx band_ly band_ux band_uy
set names {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "frame_data\[$bit\]"
}
lappend names frame_valid frame_ready
place_on_tracks $names [spread [llength $names] $band_ly $band_uy] $horizontal west $die

# South: the clock under the center column, chip control beside it
lassign [dict get $plan column] column_lx column_ly column_ux column_uy
set center [expr {($column_lx + $column_ux) / 2}]
set pitch $::env(EVB_SOUTH_PIN_PITCH)
set names {rst_n bcr clk scan_en test_mode}
set targets [lmap offset {-2 -1 0 1 2} {expr {$center + $offset * $pitch}}]
place_on_tracks $names $targets $vertical south $die

# South: a scan port pair under each eighth of the macro span
set east [expr {[dict get $plan base_ux] - $::env(EVB_EAST_KEEPOUT)}]
set names {}
set targets {}
foreach center [spread 8 $core_lx $east] k {0 1 2 3 4 5 6 7} {
    lappend names "scan_in\[$k\]" "scan_out\[$k\]"
    lappend targets [expr {$center - $pitch / 2}] [expr {$center + $pitch / 2}]
}
place_on_tracks $names $targets $vertical south $die

# East: APB around the middle of the edge, clock in the middle
set names {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "prdata\[$bit\]"
}
lappend names pready pslverr pclk presetn psel penable pwrite
for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "pwdata\[$bit\]"
}
set half [expr {[llength $names] * $::env(EVB_EAST_PIN_PITCH) / 2}]
set middle [expr {($core_ly + $core_uy) / 2}]
place_on_tracks $names [spread [llength $names] [expr {$middle - $half}] [expr {$middle + $half}]] $horizontal east $die

# Every port must now be placed
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "pins without a place: $missing"
}
puts "pins: [llength [$block getBTerms]] placed"
