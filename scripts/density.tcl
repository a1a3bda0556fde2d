# Cell density per region

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set dbu [plan_dbu]
set plan [evb_plan]
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
lassign [dict get $plan column] column_lx column_ly column_ux column_uy

# Regions: the bands, the column, the cluster beside it and the fences
set reach [expr {[dict get $plan group_pitch]}]
set column_name [expr {[dict get $plan topology] eq "west" ? "west_column" : "center_column"}]
set regions [dict create \
    north_band [list [dict get $plan north_band]] \
    middle_band [list [dict get $plan middle_band]] \
    south_band [list [dict get $plan south_band]] \
    $column_name [list [dict get $plan column]] \
    cluster [concat [list [dict get $plan column]] \
        [lmap band {north_band middle_band south_band} {
            lassign [dict get $plan $band] lx ly ux uy
            list [expr {$column_lx - $reach}] $ly [expr {$column_ux + $reach}] $uy
        }]]]
foreach region [$block getRegions] {
    dict set regions fence_[$region getName] [lmap box [$region getBoundaries] {plan_box $box}]
}

# Row area of a box list, from the rows that cross it
set rows {}
foreach row [$block getRows] {
    lappend rows [plan_box [$row getBBox]]
}
proc overlap {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    return [expr {max(0.0, min($aux, $bux) - max($alx, $blx)) * max(0.0, min($auy, $buy) - max($aly, $bly))}]
}

# Cell area inside each region by overlap, counted once where boxes meet
set cells {}
foreach inst [counted_cells] {
    lappend cells [plan_box [$inst getBBox]]
}
set limit $::env(EVB_DENSITY_MAX)
puts [format "%-16s %10s %10s %8s" region row_um2 cell_um2 density]
dict for {name boxes} $regions {
    set row_area 0.0
    set cell_area 0.0
    foreach box $boxes {
        foreach row $rows {
            set row_area [expr {$row_area + [overlap $box $row]}]
        }
        foreach cell $cells {
            set cell_area [expr {$cell_area + [overlap $box $cell]}]
        }
    }
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
    puts [format "%-16s %10.0f %10.0f %8.3f" $name $row_area $cell_area $density]
    check [expr {$row_area > 0 && $density <= $limit}] [format "%s density %.3f at most %.2f" $name $density $limit]
}
check_end density
