# Routing overflow per region, from the whole gcell grid

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set plan [evb_plan]

# Route as the congestion check does
source $::env(FASTROUTE_TCL)
set start [clock seconds]
sta::redirect_string_begin
global_route -allow_congestion -congestion_iterations $::env(EVB_CONGESTION_ITERATIONS) \
    -skip_large_fanout_nets 500 -verbose
set route_log [sta::redirect_string_end]
puts "congestion_map: global route in [expr {[clock seconds] - $start}] s"
set summary [regexp -inline {Final congestion report:.*?\nTotal +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +[0-9]+} $route_log]
puts [lindex $summary 0]

# Regions of the congestion check
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
lassign [dict get $plan south_band] a b c south_top
lassign [dict get $plan north_band] a north_bottom c d
lassign [dict get $plan middle_band] a middle_bottom c middle_top
set regions [dict create \
    north_band [dict get $plan north_band] \
    middle_band [dict get $plan middle_band] \
    south_band [dict get $plan south_band] \
    center_column [dict get $plan column] \
    north_row [list $core_lx $middle_top $core_ux $north_bottom] \
    south_row [list $core_lx $south_top $core_ux $middle_bottom]]

# Take the routing layers of the flow
set tech [ord::get_db_tech]
set lowest_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest_level && [$layer getRoutingLevel] <= $highest_level} {
        lappend layers $layer
    }
}

# Take the gcell centers in um
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "FAIL: the global route left no gcell grid"
    exit 1
}
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lines_x [concat [$grid getGridX] [$die xMax]]
set lines_y [concat [$grid getGridY] [$die yMax]]
set centers_x {}
for {set i 0} {$i < [llength $lines_x] - 1} {incr i} {
    lappend centers_x [expr {([lindex $lines_x $i] + [lindex $lines_x [expr {$i + 1}]]) / 2.0 / $scale}]
}
set centers_y {}
for {set j 0} {$j < [llength $lines_y] - 1} {incr j} {
    lappend centers_y [expr {([lindex $lines_y $j] + [lindex $lines_y [expr {$j + 1}]]) / 2.0 / $scale}]
}

# Give each gcell its regions once
set region_of_x {}
foreach x $centers_x {
    set names {}
    dict for {name box} $regions {
        lassign $box rlx rly rux ruy
        if {$x >= $rlx && $x < $rux} {
            lappend names $name
        }
    }
    lappend region_of_x $names
}

# Sum the overflow of every gcell and layer into its regions
foreach name [dict keys $regions] {
    foreach layer $layers {
        set overflow($name,[$layer getName]) 0
    }
}
set layer_total [dict create]
foreach layer $layers {
    set layer_name [$layer getName]
    set sum 0
    for {set j 0} {$j < [llength $centers_y]} {incr j} {
        set y [lindex $centers_y $j]
        set names_y {}
        dict for {name box} $regions {
            lassign $box rlx rly rux ruy
            if {$y >= $rly && $y < $ruy} {
                lappend names_y $name
            }
        }
        for {set i 0} {$i < [llength $centers_x]} {incr i} {
            set excess [expr {round([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
            if {$excess <= 0} {
                continue
            }
            incr sum $excess
            foreach name [lindex $region_of_x $i] {
                if {$name in $names_y} {
                    incr overflow($name,$layer_name) $excess
                }
            }
        }
    }
    dict set layer_total $layer_name $sum
}

# Report by region and layer
puts [format "%-14s %s %9s" region [join [lmap layer $layers {format %7s [$layer getName]}] " "] total]
foreach name [dict keys $regions] {
    set row {}
    set total 0
    foreach layer $layers {
        lappend row [format %7d $overflow($name,[$layer getName])]
        incr total $overflow($name,[$layer getName])
    }
    puts [format "%-14s %s %9d" $name [join $row " "] $total]
}
set row {}
set total 0
foreach layer $layers {
    lappend row [format %7d [dict get $layer_total [$layer getName]]]
    incr total [dict get $layer_total [$layer getName]]
}
puts [format "%-14s %s %9d" grid_total [join $row " "] $total]
