# Page memory placement

source [file join [file dirname [info script]] plan.tcl]
set plan [evb_plan]

# Place the eight page memories
dict for {index place} [dict get $plan macros] {
    lassign $place x y orient
    set inst [plan_macro $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "page memory $index: [plan_name $inst] at ($x, $y) $orient"
}

# Report the bands and the column
lassign [dict get $plan column] column_lx column_ly column_ux column_uy
puts [format "topology %s, read ports facing the %s bands, column %.2f um wide" [dict get $plan topology] \
    [dict get $plan read_facing] [expr {$column_ux - $column_lx}]]
foreach band {north_band middle_band south_band} {
    lassign [dict get $plan $band] lx ly ux uy
    puts [format "%s %.2f um high" $band [expr {$uy - $ly}]]
}

# Check the east keep-out and the center column
set keepout_lx [lindex [dict get $plan keepout] 0]
foreach index {6 7} {
    lassign [plan_box [[plan_macro $index] getBBox]] lx ly ux uy
    if {$ux > $keepout_lx + 0.001} {
        error "page memory $index reaches into the east keep-out"
    }
}
if {$column_ux - $column_lx < $::env(EVB_CENTER_COLUMN_MIN)} {
    error "center column narrower than $::env(EVB_CENTER_COLUMN_MIN) um"
}
