# Causes of global routing overflow

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [plan_dbu]
set plan [evb_plan]

# Write beside the DEF, or into the folder given
set out_dir [file dirname $::env(LAYOUT_DEF)]
if {[info exists ::env(CLASSES_DIR)] && $::env(CLASSES_DIR) ne ""} {
    set out_dir $::env(CLASSES_DIR)
}
file mkdir $out_dir
set stem [file join $out_dir [file rootname [file tail $::env(LAYOUT_DEF)]]]

# Refuse settings and layouts that the tables cannot stand for
proc fail {text} {
    puts "FAIL: $text"
    exit 1
}
set mouth 100
if {[info exists ::env(CLASSES_MOUTH_WIDTH)] && $::env(CLASSES_MOUTH_WIDTH) ne ""} {
    set mouth $::env(CLASSES_MOUTH_WIDTH)
}
if {![string is double -strict $mouth] || $mouth <= 0} {
    fail "mouth width '$mouth' is not a positive number of um"
}
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "$unplaced instances of $::env(LAYOUT_DEF) are not placed"
}
set layers {}
foreach name {met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "no routing layer $name"
    }
    lappend layers $layer
}

# Regions
#
# Every gcell belongs to exactly one region, by its center, in this order: the
# column's mouths (each band within the mouth width of the column's west or
# east edge, on both sides of it), the center column over the full core
# height, the three bands, the gaps beside the memory rows (west channel, the
# pair gaps, east keep-out), and the memory rows.
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
lassign [dict get $plan column] column_lx column_ly column_ux column_uy
lassign [dict get $plan north_band] a north_bottom b c
lassign [dict get $plan middle_band] a middle_bottom b middle_top
lassign [dict get $plan south_band] a b c south_top
lassign [dict get $plan macro_size] macro_width macro_height
foreach index {0 2 4 6} {
    set macro_x($index) [lindex [dict get $plan macros $index] 0]
}
set north_row [list $middle_top $north_bottom]
set south_row [list $south_top $middle_bottom]

set regions {}
foreach band {north middle south} {
    lassign [dict get $plan ${band}_band] lx ly ux uy
    lappend regions mouth_${band}_west [list [expr {$column_lx - $mouth}] $ly [expr {$column_lx + $mouth}] $uy]
    lappend regions mouth_${band}_east [list [expr {$column_ux - $mouth}] $ly [expr {$column_ux + $mouth}] $uy]
}
lappend regions center_column [dict get $plan column]
foreach band {north middle south} {
    lappend regions ${band}_band [dict get $plan ${band}_band]
}
foreach {north_name south_name lx ux} [list \
        west_channel west_channel $core_lx $macro_x(0) \
        gap_0_2 gap_1_3 [expr {$macro_x(0) + $macro_width}] $macro_x(2) \
        gap_4_6 gap_5_7 [expr {$macro_x(4) + $macro_width}] $macro_x(6) \
        east_keepout east_keepout [expr {$macro_x(6) + $macro_width}] $core_ux] {
    lappend regions $north_name [list $lx [lindex $north_row 0] $ux [lindex $north_row 1]]
    lappend regions $south_name [list $lx [lindex $south_row 0] $ux [lindex $south_row 1]]
}
lappend regions north_row [list $core_lx [lindex $north_row 0] $core_ux [lindex $north_row 1]]
lappend regions south_row [list $core_lx [lindex $south_row 0] $core_ux [lindex $south_row 1]]

set region_names {}
foreach {name box} $regions {
    if {$name ni $region_names} {
        lappend region_names $name
    }
}

# Find the region of a point in um, moved into the core first
proc region_at {x y} {
    set x [expr {min(max($x, $::core_lx), $::core_ux - 1e-3)}]
    set y [expr {min(max($y, $::core_ly), $::core_uy - 1e-3)}]
    foreach {name box} $::regions {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return $name
        }
    }
    return outside
}

# Route globally as the congestion check does, and keep each net's route
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. flow route_adjust.tcl]
set report "$stem.congestion.rpt"
file delete -force $report
set start [clock seconds]
sta::redirect_string_begin
global_route -allow_congestion -congestion_iterations $::env(EVB_CONGESTION_ITERATIONS) \
    -skip_large_fanout_nets 500 -congestion_report_file $report -verbose
set route_log [sta::redirect_string_end]
set segments "$stem.segments"
write_global_route_segments $segments
puts "classes: global route in [expr {[clock seconds] - $start}] s, routes in $segments"
set summary [string trimright [lindex [regexp -inline {Final congestion report:.*?\nTotal[^\n]*\n} $route_log] 0]]
puts $summary
set router_overflow {}
foreach layer $layers {
    set name [$layer getName]
    if {![regexp -line "^$name +\[0-9\]+ +\[0-9\]+ +\[0-9.\]+% +\[0-9\]+ / +\[0-9\]+ / +(\[0-9\]+)" $summary all total]} {
        fail "no overflow of $name in the router's final report"
    }
    dict set router_overflow $name $total
}
set listed 0
if {[file exists $report]} {
    set channel [open $report]
    set listed [regexp -all {violation type:} [read $channel]]
    close $channel
}

# Assign each gcell its region
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set nx [llength $grid_x]
set ny [llength $grid_y]
if {$nx == 0 || $ny == 0} {
    fail "the global route left no gcell grid"
}
lassign [plan_box [$block getDieArea]] die_lx die_ly die_ux die_uy
for {set i 0} {$i < $nx} {incr i} {
    set x0($i) [expr {[lindex $grid_x $i] / double($dbu)}]
    set x1($i) [expr {$i + 1 < $nx ? [lindex $grid_x [expr {$i + 1}]] / double($dbu) : $die_ux}]
}
for {set j 0} {$j < $ny} {incr j} {
    set y0($j) [expr {[lindex $grid_y $j] / double($dbu)}]
    set y1($j) [expr {$j + 1 < $ny ? [lindex $grid_y [expr {$j + 1}]] / double($dbu) : $die_uy}]
}
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
        set region($i,$j) [region_at [expr {($x0($i) + $x1($i)) / 2}] [expr {($y0($j) + $y1($j)) / 2}]]
    }
}

# Read tracks and usage of each gcell edge and layer, the nets' routes included.
# The edge of gcell (i, j) leads to gcell i + 1 on a horizontal layer and to
# gcell j + 1 on a vertical one.
foreach layer $layers {
    set name [$layer getName]
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set grid_capacity($name,$i,$j) [$grid getCapacity $layer $i $j]
            set grid_usage($name,$i,$j) [$grid getUsage $layer $i $j]
        }
    }
}

# Route no net at all, so that usage holds only what blockages and the
# layer adjustment take from each gcell
sta::redirect_string_begin
global_route -allow_congestion -congestion_iterations 1 -skip_large_fanout_nets 1
sta::redirect_string_end
foreach layer $layers {
    set name [$layer getName]
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set grid_blocked($name,$i,$j) [$grid getUsage $layer $i $j]
        }
    }
}

# Sum tracks, blocked tracks, demand and overflow per region and layer
foreach name $region_names {
    foreach layer $layers {
        foreach key {tracks blocked demand overflow hot} {
            set sum($name,[$layer getName],$key) 0.0
        }
    }
    foreach key {edges_horizontal overflow_horizontal edges_vertical overflow_vertical cells} {
        set sum($name,$key) 0.0
    }
}
set hot_demand 0.0
foreach layer $layers {
    set name [$layer getName]
    set direction [string tolower [$layer getDirection]]
    set layer_overflow 0
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set r $region($i,$j)
            set excess [expr {max(0.0, $grid_usage($name,$i,$j) - $grid_capacity($name,$i,$j))}]
            set sum($r,$name,tracks) [expr {$sum($r,$name,tracks) + $grid_capacity($name,$i,$j)}]
            set sum($r,$name,blocked) [expr {$sum($r,$name,blocked) + $grid_blocked($name,$i,$j)}]
            set sum($r,$name,demand) [expr {$sum($r,$name,demand) + $grid_usage($name,$i,$j) - $grid_blocked($name,$i,$j)}]
            set sum($r,$name,overflow) [expr {$sum($r,$name,overflow) + $excess}]
            if {$excess > 0} {
                set sum($r,$name,hot) [expr {$sum($r,$name,hot) + 1}]
                set hot_demand [expr {$hot_demand + $grid_usage($name,$i,$j) - $grid_blocked($name,$i,$j)}]
                set hot_edge($name,$i,$j) $excess
                set layer_excess($i,$j) [expr {[info exists layer_excess($i,$j)] ? $layer_excess($i,$j) + $excess : $excess}]
            }
            set layer_overflow [expr {$layer_overflow + $excess}]
            set plane_capacity($direction,$i,$j) [expr {([info exists plane_capacity($direction,$i,$j)] ? $plane_capacity($direction,$i,$j) : 0) + $grid_capacity($name,$i,$j)}]
            set plane_usage($direction,$i,$j) [expr {([info exists plane_usage($direction,$i,$j)] ? $plane_usage($direction,$i,$j) : 0) + $grid_usage($name,$i,$j)}]
        }
    }
    # The grid holds each edge once, and the router's sum can differ by a few
    set expected [dict get $router_overflow $name]
    if {abs($layer_overflow - $expected) > max(5, 0.01 * $expected)} {
        fail "$name overflow of the gcell grid $layer_overflow against the router's $expected"
    }
}

# Sum the layers of one direction per edge, as the congestion report does
set edge_overflow 0
set edge_count 0
foreach direction {horizontal vertical} {
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            if {![info exists plane_usage($direction,$i,$j)]} {
                continue
            }
            set excess [expr {$plane_usage($direction,$i,$j) - $plane_capacity($direction,$i,$j)}]
            if {$excess > 0} {
                set r $region($i,$j)
                set sum($r,edges_$direction) [expr {$sum($r,edges_$direction) + 1}]
                set sum($r,overflow_$direction) [expr {$sum($r,overflow_$direction) + $excess}]
                set edge_excess($i,$j) [expr {[info exists edge_excess($i,$j)] ? $edge_excess($i,$j) + $excess : $excess}]
                set edge_overflow [expr {$edge_overflow + $excess}]
                incr edge_count
            }
        }
    }
}
puts "classes: $edge_count gcell edges over capacity with all layers of a direction together, $listed of them in the router's report"

# Find the overflowing edges that each net's route crosses
set start [clock seconds]
set channel [open $segments]
set net_name ""
set crossed [dict create]
while {[gets $channel line] >= 0} {
    if {[scan $line "%d %d %s %d %d %s" ax ay layer_a bx by layer_b] != 6} {
        set line [string trim $line]
        if {$line ni {( )}} {
            set net_name $line
        }
        continue
    }
    if {$layer_a ne $layer_b || ($ax == $bx && $ay == $by)} {
        continue
    }
    set ia [lsearch -sorted -integer -bisect $grid_x $ax]
    set ib [lsearch -sorted -integer -bisect $grid_x $bx]
    set ja [lsearch -sorted -integer -bisect $grid_y $ay]
    set jb [lsearch -sorted -integer -bisect $grid_y $by]
    if {$ja == $jb} {
        for {set i [expr {min($ia, $ib)}]} {$i < max($ia, $ib)} {incr i} {
            if {[info exists hot_edge($layer_a,$i,$ja)]} {
                dict lappend crossed $net_name [list $layer_a $i $ja]
            }
        }
    } else {
        for {set j [expr {min($ja, $jb)}]} {$j < max($ja, $jb)} {incr j} {
            if {[info exists hot_edge($layer_a,$ia,$j)]} {
                dict lappend crossed $net_name [list $layer_a $ia $j]
            }
        }
    }
}
close $channel
puts "classes: [dict size $crossed] nets cross overflowing edges, read in [expr {[clock seconds] - $start}] s"
if {[dict size $crossed] == 0 && [array size hot_edge] > 0} {
    fail "no route crosses an overflowing gcell edge"
}

# Sum cell area per gcell and region, memories left out
foreach inst [counted_cells] {
    lassign [plan_box [$inst getBBox]] lx ly ux uy
    set i [expr {max(0, [lsearch -sorted -integer -bisect $grid_x [expr {round(($lx + $ux) / 2 * $dbu)}]])}]
    set j [expr {max(0, [lsearch -sorted -integer -bisect $grid_y [expr {round(($ly + $uy) / 2 * $dbu)}]])}]
    set area [expr {($ux - $lx) * ($uy - $ly)}]
    set cell_area($i,$j) [expr {[info exists cell_area($i,$j)] ? $cell_area($i,$j) + $area : $area}]
    set r $region($i,$j)
    set sum($r,cells) [expr {$sum($r,cells) + $area}]
}

# Classes of nets
#
# A net driven by a repair buffer or inverter (a buffer or inverter cell
# named load_slew, max_cap, max_length, wire, rebuffer, remap, split, clone,
# hold, input, output or antbuf with a number) is traced back through such cells to
# the net of its original driver, and that net forward through them to its
# final loads. The whole tree takes the class of the original net and its
# final loads, and every net of it past the first repair cell also counts as
# behind repair buffers. The first rule that matches gives the class:
#   clock           driven by clk or pclk, or with a clock pin among its loads
#   scan            driven by scan_en or scan_in, with a scan enable among its
#                   loads, or with only scan data inputs and scan_out as loads
#   memory_write    into din0, wmask0, addr0, csb0 or web0 of a page memory
#   read_address    into addr1 or csb1 of a page memory
#   read_data       from dout1 of a page memory
#   pins            from another input pin, or into an output pin
#   fifo_arbiter    from a FIFO (g_group[*].u_ingress) into the arbiter
#   unit            the unit of the driver, else the unit most of the loads
#                   are in; other
# Named cells belong to the unit of their name. Unnamed synthesized cells
# join the unit of their neighbours as the floorplan's fences grow, with each
# bunch table entry u_alloc.g_entry[k] a unit of its own. An unnamed cell
# that is left over or joined the rest of the allocator, and whose inputs reach
# two or more entries without passing a register, is in the table's read
# multiplexers.
set units [dict create]
for {set entry 0} {$entry < 32} {incr entry} {
    dict set units alloc_entry_$entry [list "u_alloc.g_entry\[$entry\]."]
}
dict set units alloc_link_table {u_alloc.link}
dict set units alloc_free_map {u_alloc.free_map u_alloc.free_count u_alloc.lowest u_alloc.highest}
dict set units alloc_other {u_alloc.}
dict set units arbiter {u_arbiter.}
dict set units sequencer {u_sequencer.}
dict set units compressor {u_compressor.}
dict set units join {u_join.}
dict set units fifo {g_group[}
dict set units apb {u_apb}
# Give the unit class of a cell
proc unit_class {inst} {
    if {[info exists ::unit_of($inst)]} {
        return $::unit_of($inst)
    }
    return ""
}
set start [clock seconds]
set members [plan_units $units [plan_setting EVB_UNIT_GROW_PASSES]]
dict for {unit insts} $members {
    set class [expr {[string match alloc_entry_* $unit] ? "alloc_entries" : $unit}]
    foreach inst $insts {
        set unit_of($inst) $class
        if {[regexp {^alloc_entry_([0-9]+)$} $unit all entry]} {
            set entry_bits($inst) [expr {1 << $entry}]
        }
    }
}

# Spread the entries that reach each unnamed cell outside them, a gate level a pass
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]
            && ![info exists entry_bits($inst)] && [string first . [plan_name $inst]] < 0} {
        lappend loose $inst
        set reach($inst) 0
    }
}
foreach inst $loose {
    set drivers($inst) {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        if {![info exists net_driver_inst($net)]} {
            set net_driver_inst($net) ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set net_driver_inst($net) [$pin getInst]
                }
            }
        }
        set driver $net_driver_inst($net)
        if {[info exists entry_bits($driver)]} {
            set reach($inst) [expr {$reach($inst) | $entry_bits($driver)}]
        } elseif {[info exists reach($driver)]} {
            lappend drivers($inst) $driver
        }
    }
}
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $loose {
        foreach driver $drivers($inst) {
            set reach($inst) [expr {$reach($inst) | $reach($driver)}]
        }
    }
}
foreach inst $loose {
    set bits $reach($inst)
    if {($bits & ($bits - 1)) && [unit_class $inst] in {"" alloc_other}} {
        set unit_of($inst) alloc_read_mux
    }
}
set unit_cells [dict create]
foreach {inst unit} [array get unit_of] {
    dict incr unit_cells $unit
}
puts "classes: units of [array size unit_of] cells in [expr {[clock seconds] - $start}] s"
puts "classes: cells by unit: [join [lmap {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $unit_cells] {format "%s %d" $unit $cells}] ", "]"

# Tell repair buffers and inverters
proc repair_cell {inst} {
    if {![info exists ::repair($inst)]} {
        set ::repair($inst) [expr {[regexp {^(load_slew|max_cap|max_length|wire|rebuffer|remap|split|clone|hold|input|output|antbuf)[0-9]+$} [$inst getName]]
            && [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]}]
    }
    return $::repair($inst)
}

# Find the driver of a net, a cell output or an input pin of the block
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Trace a net back through its repair cells
proc root_net {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        lassign [net_driver $net] kind pin
        if {$kind ne "iterm" || ![repair_cell [$pin getInst]]} {
            return $net
        }
        set next "NULL"
        foreach iterm [[$pin getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}

# Collect the final loads of a net past its repair cells
proc final_loads {root} {
    set loads {}
    set queue [list $root]
    set seen [dict create $root 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repair_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [set next [$output getNet]] ne "NULL" && ![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend queue $next
                    }
                }
            } else {
                lappend loads [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend loads [list bterm $bterm]
            }
        }
    }
    return $loads
}

# Name the master pin of a cell pin
proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

# Match a page memory pin by name
proc memory_pin {iterm patterns} {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        return 0
    }
    set name [pin_name $iterm]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Classify an original net by its driver and final loads
proc root_class {root} {
    lassign [net_driver $root] kind driver
    set loads [final_loads $root]
    set driver_name [expr {$kind eq "bterm" ? [$driver getName] : ""}]

    if {[$root getSigType] eq "CLOCK" || $driver_name in {clk pclk}} {
        return clock
    }
    set scan_only [expr {[llength $loads] > 0}]
    foreach load $loads {
        lassign $load load_kind pin
        if {$load_kind eq "iterm"} {
            set name [pin_name $pin]
            if {$name in {CLK CLK_N clk0 clk1}} {
                return clock
            }
            if {$name eq "SCE"} {
                return scan
            }
            if {$name ne "SCD"} {
                set scan_only 0
            }
        } elseif {![string match scan_out* [$pin getName]]} {
            set scan_only 0
        }
    }
    if {$scan_only || [string match scan_in* $driver_name] || $driver_name eq "scan_en"} {
        return scan
    }
    foreach load $loads {
        lassign $load load_kind pin
        if {$load_kind eq "iterm" && [memory_pin $pin {din0* wmask0* addr0* csb0* web0*}]} {
            return memory_write
        }
    }
    foreach load $loads {
        lassign $load load_kind pin
        if {$load_kind eq "iterm" && [memory_pin $pin {addr1* csb1*}]} {
            return read_address
        }
    }
    if {$kind eq "iterm" && [memory_pin $driver {dout1*}]} {
        return read_data
    }
    if {$kind eq "bterm"} {
        return pins
    }
    foreach load $loads {
        if {[lindex $load 0] eq "bterm"} {
            return pins
        }
    }
    set driver_unit [expr {$kind eq "iterm" ? [unit_class [$driver getInst]] : ""}]
    set load_units [dict create]
    foreach load $loads {
        lassign $load load_kind pin
        if {$load_kind eq "iterm" && [set unit [unit_class [$pin getInst]]] ne ""} {
            dict incr load_units $unit
        }
    }
    if {$driver_unit eq "fifo" && [dict exists $load_units arbiter]} {
        return fifo_arbiter
    }
    if {$driver_unit ne ""} {
        return $driver_unit
    }
    set best ""
    set most 0
    dict for {unit count} $load_units {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return [expr {$best ne "" ? $best : "other"}]
}

# Classify a routed net by name, with its repair flag
proc net_class {name} {
    if {[info exists ::class_of($name)]} {
        return $::class_of($name)
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        incr ::unknown_nets
        set ::class_of($name) [list other 0]
        return $::class_of($name)
    }
    set root [root_net $net]
    if {$root eq $net && [regexp {^net[0-9]+$} $name]} {
        incr ::untraced
    }
    if {![info exists ::root_class($root)]} {
        set ::root_class($root) [root_class $root]
    }
    set ::class_of($name) [list $::root_class($root) [expr {$root ne $net}] [$root getName]]
    return $::class_of($name)
}

# Count each net once per overflowing gcell edge it crosses, and once per region and layer
set unknown_nets 0
set untraced 0
set classes {}
dict for {name edges} $crossed {
    lassign [net_class $name] class behind
    if {$class ni $classes} {
        lappend classes $class
    }
    set keys [expr {$behind ? [list $class behind_repair] : [list $class]}]
    set places [dict create]
    foreach edge $edges {
        lassign $edge layer_name i j
        foreach place [list $region($i,$j) all $layer_name] {
            dict incr places $place
        }
    }
    dict for {place count} $places {
        foreach key $keys {
            set crossings($place,$key) [expr {[info exists crossings($place,$key)] ? $crossings($place,$key) + $count : $count}]
            set nets_of($place,$key) [expr {[info exists nets_of($place,$key)] ? $nets_of($place,$key) + 1 : 1}]
        }
    }
}
if {$unknown_nets > 0} {
    fail "$unknown_nets routed nets are not in the layout"
}
puts "classes: $untraced nets named net<number> on overflowing edges are driven by rebuilt logic, not a repair cell"
# Read a count, zero where none was made
proc count {table key} {
    upvar #0 $table values
    return [expr {[info exists values($key)] ? $values($key) : 0}]
}
set classes [lsort -command {apply {{a b} {
    expr {[count crossings all,$b] - [count crossings all,$a]}}}} $classes]

# Power grid tracks
#
# A shape of the supply nets takes every track of its layer whose wire would
# come closer to it than the layer's spacing, over its length and the spacing
# at each end. Straps, rails and the landing pads of the via stacks are
# counted. Via pads on a layer that has straps or rails lie on them, and
# overlapping pads of one stack count once.
set grid_regions [list \
    center_column [dict get $plan column] \
    north_band [dict get $plan north_band] \
    middle_band [dict get $plan middle_band] \
    south_band [dict get $plan south_band] \
    north_row [list $core_lx {*}[lindex $north_row 0] $core_ux [lindex $north_row 1]] \
    south_row [list $core_lx [lindex $south_row 0] $core_ux [lindex $south_row 1]] \
    core [dict get $plan core]]
set grid_layers [dict create]
foreach layer $layers {
    dict set grid_layers [$layer getName] $layer
}
set wires {}
array set pads {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set name [[$shape getTechLayer] getName]
                if {![dict exists $grid_layers $name]} {
                    continue
                }
                if {[$shape getWireShapeType] in {STRIPE FOLLOWPIN}} {
                    set has_straps($name) 1
                    lappend wires [list $name straps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                set via_boxes [list [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            } else {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set bounds [$via getBBox]
                set dx [expr {[$shape xMin] - [$bounds xMin]}]
                set dy [expr {[$shape yMin] - [$bounds yMin]}]
                set via_boxes {}
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [dict exists $grid_layers [$box_layer getName]]} {
                        lappend via_boxes [list [$box_layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                }
            }
            foreach box $via_boxes {
                lassign $box name lx ly ux uy
                set key "$name,[expr {round(($lx + $ux) / 1000.0)}],[expr {round(($ly + $uy) / 1000.0)}]"
                if {[info exists pads($key)]} {
                    lassign $pads($key) a olx oly oux ouy
                    set box [list $name [expr {min($lx, $olx)}] [expr {min($ly, $oly)}] [expr {max($ux, $oux)}] [expr {max($uy, $ouy)}]]
                }
                set pads($key) $box
            }
        }
    }
}
foreach key [array names pads] {
    lassign $pads($key) name lx ly ux uy
    if {![info exists has_straps($name)]} {
        lappend wires [list $name vias $lx $ly $ux $uy]
    }
}

# Count tracks with centers in [low, high), in database units
proc track_count {pattern low high} {
    lassign $pattern origin count step
    set first [expr {max(0, int(ceil(($low - $origin) / double($step))))}]
    set last [expr {min($count - 1, int(ceil(($high - $origin) / double($step))) - 1)}]
    return [expr {max(0, $last - $first + 1)}]
}
foreach name [dict keys $grid_layers] {
    set layer [dict get $grid_layers $name]
    set tracks [$block findTrackGrid $layer]
    set vertical($name) [expr {[$layer getDirection] eq "VERTICAL"}]
    set track_pattern($name) [expr {$vertical($name) ? [$tracks getGridPatternX 0] : [$tracks getGridPatternY 0]}]
    set reach_side($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2.0}]
    set end_side($name) [$layer getSpacing]
    foreach {region_name box} $grid_regions {
        lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
        set across [expr {$vertical($name) ? [track_count $track_pattern($name) $lx $ux] : [track_count $track_pattern($name) $ly $uy]}]
        set along [expr {$vertical($name) ? $uy - $ly : $ux - $lx}]
        set lost($region_name,$name,tracks) $across
        set lost($region_name,$name,length) [expr {double($across) * $along}]
        set lost($region_name,$name,straps) 0.0
        set lost($region_name,$name,vias) 0.0
    }
}
foreach {region_name box} $grid_regions {
    set grid_box($region_name) [lmap value $box {expr {round($value * $dbu)}}]
}
foreach wire $wires {
    lassign $wire name kind lx ly ux uy
    set side $reach_side($name)
    set end $end_side($name)
    foreach {region_name box} $grid_regions {
        lassign $grid_box($region_name) rlx rly rux ruy
        if {$vertical($name)} {
            set count [track_count $track_pattern($name) [expr {max($rlx, $lx - $side)}] [expr {min($rux, $ux + $side)}]]
            set length [expr {min($ruy, $uy + $end) - max($rly, $ly - $end)}]
        } else {
            set count [track_count $track_pattern($name) [expr {max($rly, $ly - $side)}] [expr {min($ruy, $uy + $side)}]]
            set length [expr {min($rux, $ux + $end) - max($rlx, $lx - $end)}]
        }
        if {$count > 0 && $length > 0} {
            set lost($region_name,$name,$kind) [expr {$lost($region_name,$name,$kind) + $count * double($length)}]
        }
    }
}

# Report overflow and usage by region and layer
set layer_names [lmap layer $layers {$layer getName}]
set channel [open "$stem.overflow.csv" w]
puts $channel "region,layer,tracks,blocked,available,demand,demand_pct,overflow,gcells_over"
puts "\nOverflow by region and layer, and gcell edges over capacity with the layers of a direction together"
puts [format "%-20s %7s %7s %7s %7s %7s %8s %8s %8s %7s" region {*}$layer_names total edges_h edges_v edge_of]
set totals [dict create]
foreach name [concat $region_names total] {
    set row {}
    set all 0.0
    foreach layer_name $layer_names {
        if {$name eq "total"} {
            set values [lmap key {tracks blocked demand overflow hot} {dict get $totals $layer_name,$key}]
        } else {
            set values [lmap key {tracks blocked demand overflow hot} {set sum($name,$layer_name,$key)}]
            foreach key {tracks blocked demand overflow hot} value $values {
                dict set totals $layer_name,$key [expr {([dict exists $totals $layer_name,$key] ? [dict get $totals $layer_name,$key] : 0) + $value}]
            }
        }
        lassign $values tracks blocked demand overflow hot
        set available [expr {$tracks - $blocked}]
        set share [expr {$available > 0.01 * $tracks ? [format %.1f [expr {100.0 * $demand / $available}]] : ""}]
        puts $channel [format "%s,%s,%.0f,%.0f,%.0f,%.0f,%s,%.0f,%.0f" $name $layer_name $tracks $blocked $available $demand \
            $share $overflow $hot]
        lappend row [format %.0f $overflow]
        set all [expr {$all + $overflow}]
    }
    if {$name eq "total"} {
        set edge_values [lmap key {edges_horizontal edges_vertical} {
            tcl::mathop::+ {*}[lmap region_name $region_names {set sum($region_name,$key)}]}]
        lappend edge_values $edge_overflow
    } else {
        set edge_values [list $sum($name,edges_horizontal) $sum($name,edges_vertical) \
            [expr {$sum($name,overflow_horizontal) + $sum($name,overflow_vertical)}]]
    }
    puts [format "%-20s %7s %7s %7s %7s %7s %8.0f %8.0f %8.0f %7.0f" $name {*}$row $all {*}$edge_values]
}
close $channel

puts "\nDemand over available tracks by region and layer, percent (available: tracks less blockages and adjustment;\
    - where less than 1% of the tracks is available)"
puts [format "%-20s %7s %7s %7s %7s %7s %7s" region {*}$layer_names all]
foreach name [concat $region_names total] {
    set row {}
    set demand_all 0.0
    set available_all 0.0
    set tracks_all 0.0
    foreach layer_name $layer_names {
        if {$name eq "total"} {
            lassign [lmap key {tracks blocked demand} {dict get $totals $layer_name,$key}] tracks blocked demand
        } else {
            lassign [lmap key {tracks blocked demand} {set sum($name,$layer_name,$key)}] tracks blocked demand
        }
        set available [expr {$tracks - $blocked}]
        lappend row [expr {$available > 0.01 * $tracks ? [format %.1f [expr {100.0 * $demand / $available}]] : "-"}]
        set demand_all [expr {$demand_all + $demand}]
        set available_all [expr {$available_all + $available}]
        set tracks_all [expr {$tracks_all + $tracks}]
    }
    lappend row [expr {$available_all > 0.01 * $tracks_all ? [format %.1f [expr {100.0 * $demand_all / $available_all}]] : "-"}]
    puts [format "%-20s %7s %7s %7s %7s %7s %7s" $name {*}$row]
}

# Write the regions with their boxes, edge overflow and cells
set channel [open "$stem.regions.csv" w]
puts $channel "region,lx,ly,ux,uy,edges_horizontal,overflow_horizontal,edges_vertical,overflow_vertical,cell_um2"
foreach {name box} $regions {
    puts $channel [format "%s,%.2f,%.2f,%.2f,%.2f,%.0f,%.0f,%.0f,%.0f,%.0f" $name {*}$box \
        $sum($name,edges_horizontal) $sum($name,overflow_horizontal) $sum($name,edges_vertical) $sum($name,overflow_vertical) $sum($name,cells)]
}
close $channel

# Report the classes
set all_crossings [tcl::mathop::+ 0 {*}[lmap class $classes {count crossings all,$class}]]
puts "\nNets on overflowing gcell edges by class: $all_crossings crossings of [array size hot_edge] edges on single layers,\
    whose demand is [format %.0f $hot_demand] tracks"
puts [format "%-16s %9s %6s %7s  %s" class crossings share nets "top regions (crossings)"]
foreach class [concat $classes behind_repair] {
    set places [lsort -integer -decreasing -index 1 [lmap name $region_names {list $name [count crossings $name,$class]}]]
    set top [join [lmap place [lrange $places 0 2] {
        if {[lindex $place 1] == 0} continue
        format "%s %d" {*}$place}] ", "]
    puts [format "%-16s %9d %5.1f%% %7d  %s" $class [count crossings all,$class] \
        [expr {$all_crossings > 0 ? 100.0 * [count crossings all,$class] / $all_crossings : 0.0}] [count nets_of all,$class] $top]
}
puts "\nTop classes by region (crossings)"
foreach name $region_names {
    set ranked [lsort -integer -decreasing -index 1 [lmap class $classes {list $class [count crossings $name,$class]}]]
    set total [tcl::mathop::+ 0 {*}[lmap item $ranked {lindex $item 1}]]
    if {$total == 0} {
        continue
    }
    set top [join [lmap item [lrange $ranked 0 3] {
        if {[lindex $item 1] == 0} continue
        format "%s %d" {*}$item}] ", "]
    puts [format "%-20s %7d  %s" $name $total $top]
}
puts "\nCrossings by class and layer"
puts [format "%-16s %7s %7s %7s %7s %7s" class {*}$layer_names]
foreach class [concat $classes behind_repair] {
    puts [format "%-16s %7d %7d %7d %7d %7d" $class {*}[lmap layer_name $layer_names {count crossings $layer_name,$class}]]
}
set channel [open "$stem.classes.csv" w]
puts $channel "scope,place,class,crossings,nets"
foreach {scope places} [list all all region $region_names layer $layer_names] {
    foreach place $places {
        foreach class [concat $classes behind_repair] {
            if {[count crossings $place,$class] > 0} {
                puts $channel "$scope,$place,$class,[count crossings $place,$class],[count nets_of $place,$class]"
            }
        }
    }
}
close $channel

# Report the power grid tracks
set channel [open "$stem.grid.csv" w]
puts $channel "region,layer,tracks,lost_straps,lost_vias,lost,share_pct"
puts "\nTracks taken by the power grid (straps and rails, via stacks), as full-length tracks and share of the layer's tracks"
puts [format "%-14s %-5s %6s %9s %9s %9s %6s" region layer tracks straps vias lost share]
foreach {region_name box} $grid_regions {
    foreach layer_name $layer_names {
        set tracks $lost($region_name,$layer_name,tracks)
        set length $lost($region_name,$layer_name,length)
        set straps [expr {$length > 0 ? $tracks * $lost($region_name,$layer_name,straps) / $length : 0.0}]
        set vias [expr {$length > 0 ? $tracks * $lost($region_name,$layer_name,vias) / $length : 0.0}]
        set share [expr {$tracks > 0 ? 100.0 * ($straps + $vias) / $tracks : 0.0}]
        puts $channel [format "%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $region_name $layer_name $tracks $straps $vias [expr {$straps + $vias}] $share]
        puts [format "%-14s %-5s %6d %9.1f %9.1f %9.1f %5.1f%%" $region_name $layer_name $tracks $straps $vias [expr {$straps + $vias}] $share]
    }
}
close $channel

# Write the gcells and memories for the map
set channel [open "$stem.gcells.csv" w]
puts $channel "x,y,lx,ly,ux,uy,region,cell_um2,edge_overflow,layer_overflow"
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
        puts $channel [format "%d,%d,%.2f,%.2f,%.2f,%.2f,%s,%.1f,%.0f,%.0f" $i $j $x0($i) $y0($j) $x1($i) $y1($j) $region($i,$j) \
            [expr {[info exists cell_area($i,$j)] ? $cell_area($i,$j) : 0.0}] \
            [expr {[info exists edge_excess($i,$j)] ? $edge_excess($i,$j) : 0}] \
            [expr {[info exists layer_excess($i,$j)] ? $layer_excess($i,$j) : 0}]]
    }
}
close $channel
set channel [open "$stem.memories.csv" w]
puts $channel "memory,lx,ly,ux,uy"
dict for {index place} [dict get $plan macros] {
    lassign $place x y
    puts $channel [format "%d,%.2f,%.2f,%.2f,%.2f" $index $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
}
close $channel
set channel [open "$stem.nets.csv" w]
puts $channel "net,class,behind_repair,original_net,crossings"
dict for {name edges} $crossed {
    lassign [net_class $name] class behind root
    puts $channel "\"$name\",$class,$behind,\"$root\",[llength $edges]"
}
close $channel
puts "\nclasses: tables in $stem.{overflow,regions,classes,grid,gcells,memories,nets}.csv"
exit 0
