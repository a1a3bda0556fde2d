# Routing congestion per band, from a global route

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set plan [evb_plan]

# Route as the flow's global routing stage does, with its layer adjustments
# and its rip-up rounds
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. flow route_adjust.tcl]
set report "$::env(LAYOUT_DEF).congestion.rpt"
file delete -force $report
set start [clock seconds]
sta::redirect_string_begin
global_route -allow_congestion -congestion_iterations $::env(EVB_CONGESTION_ITERATIONS) \
    -skip_large_fanout_nets 500 -congestion_report_file $report -verbose
set route_log [sta::redirect_string_end]
puts "congestion: global route in [expr {[clock seconds] - $start}] s, overflow map in $report"

# Print the router's own summary by layer. The first quantifier of a Tcl
# expression sets the greed of all others, so the last number is held to a
# word end, or the total would be cut to its first digit.
set summary [regexp -inline {Final congestion report:.*?\nTotal +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +[0-9]+\M} $route_log]
puts [lindex $summary 0]
set router_total [lindex [split [lindex $summary 0]] end]

# Regions to sum over: the bands, the column, and the rows of memories
puts "congestion: topology [dict get $plan topology], read ports facing the [dict get $plan read_facing] bands"
set column_name [expr {[dict get $plan topology] eq "west" ? "west_column" : "center_column"}]
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
lassign [dict get $plan south_band] a b c south_top
lassign [dict get $plan north_band] a north_bottom c d
lassign [dict get $plan middle_band] a middle_bottom c middle_top
set regions [dict create \
    north_band [dict get $plan north_band] \
    middle_band [dict get $plan middle_band] \
    south_band [dict get $plan south_band] \
    $column_name [dict get $plan column] \
    north_row [list $core_lx $middle_top $core_ux $north_bottom] \
    south_row [list $core_lx $south_top $core_ux $middle_bottom]]
foreach name [dict keys $regions] {
    foreach direction {Horizontal Vertical} {
        set overflow($name,$direction) 0
        set hot($name,$direction) 0
    }
}

# Sum the overflow of each gcell of the map into the regions that hold its center
set text ""
if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
}
set pattern {violation type: ([A-Za-z]+) congestion\s+srcs:[^\n]*\n\s*comment: capacity:[0-9]+ usage:[0-9]+ overflow:([0-9]+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
set gcells 0
set listed 0
foreach {all direction excess lx ly ux uy} [regexp -all -inline $pattern $text] {
    incr gcells
    incr listed $excess
    set cx [expr {($lx + $ux) / 2}]
    set cy [expr {($ly + $uy) / 2}]
    dict for {name box} $regions {
        lassign $box rlx rly rux ruy
        if {$cx >= $rlx && $cx < $rux && $cy >= $rly && $cy < $ruy} {
            incr overflow($name,$direction) $excess
            incr hot($name,$direction)
        }
    }
}

# Report and judge: no overflow in a band or the column
puts "congestion: $gcells gcell edges over capacity"
puts "congestion: the map lists $listed of the router's $router_total tracks of overflow; the regions sum the map"
puts [format "%-14s %-10s %9s %6s" region direction overflow gcells]
set limit $::env(EVB_CONGESTION_OVERFLOW_MAX)
foreach name [dict keys $regions] {
    foreach direction {Horizontal Vertical} {
        puts [format "%-14s %-10s %9d %6d" $name [string tolower $direction] $overflow($name,$direction) $hot($name,$direction)]
    }
}
foreach name [list north_band middle_band south_band $column_name] {
    set total [expr {$overflow($name,Horizontal) + $overflow($name,Vertical)}]
    check [expr {$total <= $limit}] "$name overflow $total at most $limit"
}
check_end congestion
