# Planned clock tree

source [file join [file dirname [info script]] padding.tcl]

proc clock_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc clock_um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc clock_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc clock_box {box} {
    return [list [clock_um [$box xMin]] [clock_um [$box yMin]] [clock_um [$box xMax]] [clock_um [$box yMax]]]
}

proc clock_mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc clock_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [clock_um $x] [clock_um $y]]
}

# Floorplan from the memories, the core and the clock pin
proc clock_geometry {clock_port} {
    set block [ord::get_db_block]
    lassign [clock_box [$block getCoreArea]] core_lx core_ly core_ux core_uy

    # Split the memories into rows at the middle of the core
    set core_cy [expr {($core_ly + $core_uy) / 2.0}]
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [clock_box [$inst getBBox]]
        lassign $box lx ly ux uy
        if {($ly + $uy) / 2.0 > $core_cy} {
            lappend north $box
        } else {
            lappend south $box
        }
    }
    if {[llength $north] < 2 || [llength $south] < 2} {
        error "clock tree: expected two rows of memories, found [llength $north] north and [llength $south] south"
    }
    set north [lsort -real -index 0 $north]
    set south [lsort -real -index 0 $south]
    set north_ly [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
    set north_uy [tcl::mathfunc::max {*}[lmap box $north {lindex $box 3}]]
    set south_ly [tcl::mathfunc::min {*}[lmap box $south {lindex $box 1}]]
    set south_uy [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]

    # Center column at the widest gap of the north row, pair gaps at the others
    set gaps {}
    foreach west [lrange $north 0 end-1] east [lrange $north 1 end] {
        lappend gaps [list [lindex $west 2] [lindex $east 0]]
    }
    set widths [lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]
    set widest [lsearch -exact $widths [tcl::mathfunc::max {*}$widths]]

    set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
    return [dict create \
        core [list $core_lx $core_ly $core_ux $core_uy] \
        macros [concat $north $south] \
        column [lindex $gaps $widest] \
        pair_gaps [lreplace $gaps $widest $widest] \
        strata [list $core_ly $south_ly $south_uy $north_ly $north_uy $core_uy] \
        middle_y [expr {($south_uy + $north_ly) / 2.0}] \
        pin [list [clock_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                  [clock_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]]
}

# True if a straight wire between two points keeps off the memories
proc clock_clear {geometry x1 y1 x2 y2} {
    set lx [expr {min($x1, $x2)}]
    set ux [expr {max($x1, $x2)}]
    set ly [expr {min($y1, $y2)}]
    set uy [expr {max($y1, $y2)}]
    foreach box [dict get $geometry macros] {
        lassign $box mlx mly mux muy
        if {$lx < $mux && $ux > $mlx && $ly < $muy && $uy > $mly} {
            return 0
        }
    }
    return 1
}

# Move a point that lies on a memory out past its nearest edge
proc clock_outside {geometry x y clearance} {
    foreach box [dict get $geometry macros] {
        lassign $box lx ly ux uy
        if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} {
            continue
        }
        set moves [list \
            [list [expr {$x - $lx}] [expr {$lx - $clearance}] $y] \
            [list [expr {$ux - $x}] [expr {$ux + $clearance}] $y] \
            [list [expr {$y - $ly}] $x [expr {$ly - $clearance}]] \
            [list [expr {$uy - $y}] $x [expr {$uy + $clearance}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Zone of a point: the column, a band on either side of it, or a channel
# between memories
proc clock_zone {geometry x y} {
    lassign [dict get $geometry column] column_lx column_ux
    if {$x >= $column_lx && $x <= $column_ux} {
        return column
    }
    set side [expr {$x < $column_lx ? "west" : "east"}]
    set strata [dict get $geometry strata]
    set stratum 0
    while {$stratum < 4 && $y > [lindex $strata [expr {$stratum + 1}]]} {
        incr stratum
    }
    if {$stratum % 2 == 0} {
        return [lindex {south_band {} middle_band {} north_band} $stratum]_$side
    }
    foreach box [dict get $geometry macros] {
        if {$x < [lindex $box 0]} {
            return channel_[expr {round([lindex $box 0])}]_$stratum
        }
    }
    return channel_east_$stratum
}

# Half perimeter of the box around some items {x y ...}
proc clock_span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Wire to reach some items {x y ...} from a point, and then to span them
proc clock_wire {items origin} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set lx [tcl::mathfunc::min {*}$xs]
    set ux [tcl::mathfunc::max {*}$xs]
    set ly [tcl::mathfunc::min {*}$ys]
    set uy [tcl::mathfunc::max {*}$ys]
    set wire [expr {$ux - $lx + $uy - $ly}]
    if {$origin ne ""} {
        lassign $origin x y
        set wire [expr {$wire + max(0.0, $lx - $x, $x - $ux) + max(0.0, $ly - $y, $y - $uy)}]
    }
    return $wire
}

# Halve a list of items {x y ...} across its longer side until each part
# holds at most count items and needs at most the given wire from the origin,
# or from its own middle when no origin is given. A part is never halved
# below the least count, but a part that still needs more wire is cut at
# the widest gap along its longer side when that gap is at least the given
# gap, whatever the count on either side.
proc clock_split {items count wire {origin ""} {least 1} {gap 0}} {
    set done {}
    if {[llength $items] == 0} {
        return $done
    }
    set pending [list $items]
    while {[llength $pending] > 0} {
        set part [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength $part] <= $count && [clock_wire $part $origin] <= $wire} {
            lappend done $part
            continue
        }
        set xs [lmap item $part {lindex $item 0}]
        set ys [lmap item $part {lindex $item 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set index [expr {$wide ? 0 : 1}]
        set sorted [lsort -real -index $index $part]

        # Find the widest gap between neighbours along the longer side
        set cut 0
        set widest 0.0
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set step [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
            if {$step > $widest} {
                set widest $step
                set cut $i
            }
        }
        if {$gap > 0 && $widest >= $gap} {
            lappend pending [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
            continue
        }
        if {[llength $part] < 2 * $least} {
            lappend done $part
            continue
        }
        set half [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $done
}

# Halve a list of items {x y ...} across its longer side until each part
# holds at most count items and its driver sees at most the given load: the
# items' input pins and the wire from the origin, or from the part's own
# middle when no origin is given. The wire among many pins runs longer than
# the half perimeter of their box, by a factor that grows with the square
# root of their count.
proc clock_group {items count load {origin ""}} {
    set done {}
    set pending [expr {[llength $items] ? [list $items] : {}}]
    while {[llength $pending] > 0} {
        set part [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set span [clock_wire $part ""]
        set reach [expr {[clock_wire $part $origin] - $span}]
        set part_load [expr {[llength $part] * $::clock_pin_cap \
            + ($reach + $span * (0.7 + 0.3 * sqrt([llength $part]))) * $::clock_wire_cap}]
        if {[llength $part] <= 1 || ([llength $part] <= $count && $part_load <= $load)} {
            lappend done $part
            continue
        }
        set xs [lmap item $part {lindex $item 0}]
        set ys [lmap item $part {lindex $item 1}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $part]
        set half [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $done
}

# Way from a line at the middle band to a point: along the middle band to a
# point in it, else up or down the line and then across, or along the middle
# band and then up or down
proc clock_way {geometry line x y} {
    set middle_y [dict get $geometry middle_y]
    lassign [dict get $geometry strata] core_ly south_ly south_uy north_ly
    if {$y > $south_uy && $y < $north_ly && [clock_clear $geometry $line $middle_y $x $middle_y]} {
        return [expr {$x >= $line ? "east" : "west"}]
    }
    if {[clock_clear $geometry $line $middle_y $line $y] && [clock_clear $geometry $line $y $x $y]} {
        return [expr {$y >= $middle_y ? "north" : "south"}]
    }
    if {[clock_clear $geometry $line $middle_y $x $middle_y] && [clock_clear $geometry $x $middle_y $x $y]} {
        return [expr {$x >= $line ? "east" : "west"}]
    }
    return ""
}

# True for a cell that passes the clock on, such as a clock gate
proc clock_is_gate {inst} {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# Put a buffer in the fence that holds most of the cells it drives
proc clock_fence {inst cells} {
    set fences [dict create]
    foreach cell $cells {
        set group [$cell getGroup]
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            dict incr fences $group
        }
    }
    dict for {group count} $fences {
        if {2 * $count > [llength $cells]} {
            $group addInst $inst
        }
    }
}

# Buffer at a point, legalized later
proc clock_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set ::clock_targets($inst) [list $x $y]
    $inst setLocation [clock_dbu [expr {$x - [clock_um [$master getWidth]] / 2.0}]] \
        [clock_dbu [expr {$y - [clock_um [$master getHeight]] / 2.0}]]
    $inst setPlacementStatus PLACED
    return $inst
}

# Net driven by a new buffer, with the inputs given. Nets take the prefix
# clk_ in place of their driver's clock_, because a net and an instance of
# one name make OpenROAD's SPEF reader leave the net without parasitics.
proc clock_drive {inst inputs} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub {^clock_} [$inst getName] clk_]]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $inputs {
        $iterm connect $net
    }
    return $net
}

# Settings
set master [[ord::get_db] findMaster [clock_setting EVB_CLOCK_TREE_CELL sky130_fd_sc_hd__clkbuf_16]]
set hop [clock_setting EVB_CLOCK_HOP 1000]
set tap_sinks [clock_setting EVB_CLOCK_TAP_SINKS 96]
set tap_span [clock_setting EVB_CLOCK_TAP_SPAN 200]
set tap_min [clock_setting EVB_CLOCK_TAP_MIN 40]
set gate_span [clock_setting EVB_CLOCK_GATE_SPAN 200]
set gate_least [clock_setting EVB_CLOCK_GATE_LEAST 4]
set gate_gap [clock_setting EVB_CLOCK_GATE_GAP 200]
set fanout [clock_setting EVB_CLOCK_FANOUT 8]
set net_load [clock_setting EVB_CLOCK_LOAD 270]
set ::clock_pin_cap [clock_setting EVB_CLOCK_PIN_CAP 7.5]
set ::clock_wire_cap [clock_setting EVB_CLOCK_WIRE_CAP 0.22]
set block [ord::get_db_block]

# Find the clock port and its sinks
set clock_port [$block findBTerm [clock_setting EVB_CLOCK_PORT clk]]
set root_net [$clock_port getNet]
set geometry [clock_geometry $clock_port]
lassign [dict get $geometry core] core_lx core_ly core_ux core_uy
lassign [dict get $geometry pin] pin_x pin_y
set middle_y [dict get $geometry middle_y]
set sinks [$root_net getITerms]
foreach iterm $sinks {
    set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {[$iterm isOutputSignal] || ([llength $lib_cell] > 0 && [get_property [lindex $lib_cell 0] is_buffer])} {
        error "clock tree: [$root_net getName] already has a tree at [[$iterm getInst] getName]"
    }
}
puts [format "clock tree: %d sinks on %s, pin at %.2f %.2f" [llength $sinks] [$root_net getName] $pin_x $pin_y]

# Sort out the clock gates. A gate whose registers lie close together drives
# a leaf level among them. The registers of a gate that spread are split into
# groups with a copy of the gate at each, or, where copies are not allowed,
# the gate is driven a level higher in the tree.
set copies [clock_setting EVB_CLOCK_GATE_COPIES 1]
set free {}
set gates {}
set wide_gates {}
set copy_insts {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![clock_is_gate $inst]} {
        lassign [clock_outside $geometry {*}[clock_pin_xy $iterm] 2.0] x y
        lappend free [list $x $y $iterm]
        continue
    }
    set output "NULL"
    foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output $candidate
        }
    }
    set loads {}
    if {$output ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [concat [clock_pin_xy $load] $load]
            }
        }
    }
    if {[llength $loads] == 0 || [clock_span $loads] <= $gate_span} {
        lappend gates [concat [clock_pin_xy $iterm] $iterm]
        continue
    }
    if {!$copies} {
        lassign [clock_outside $geometry [clock_mean [lmap load $loads {lindex $load 0}]] \
            [clock_mean [lmap load $loads {lindex $load 1}]] 10.0] x y
        lappend wide_gates [list $x $y $iterm]
        continue
    }

    # Copy the gate for each group of its registers but the first, and stand
    # each gate at the middle of its group
    set parts [clock_split $loads $tap_sinks $gate_span "" $gate_least $gate_gap]
    foreach part $parts {
        set gate $inst
        set clock_input $iterm
        if {$part ne [lindex $parts 0]} {
            set copy [llength $copy_insts]
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
            lappend copy_insts $gate
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] addInst $gate
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && $input ne $iterm} {
                    [$gate findITerm [[$input getMTerm] getName]] connect [$input getNet]
                }
            }
            set net [odb::dbNet_create $block "[[$output getNet] getName]_copy$copy"]
            $net setSigType CLOCK
            [$gate findITerm [[$output getMTerm] getName]] connect $net
            foreach load $part {
                [lindex $load 2] disconnect
                [lindex $load 2] connect $net
            }
            set clock_input [$gate findITerm [[$iterm getMTerm] getName]]
        }
        lassign [clock_outside $geometry [clock_mean [lmap load $part {lindex $load 0}]] \
            [clock_mean [lmap load $part {lindex $load 1}]] 10.0] x y
        $gate setLocation [clock_dbu [expr {$x - [clock_um [[$gate getMaster] getWidth]] / 2.0}]] \
            [clock_dbu [expr {$y - [clock_um [[$gate getMaster] getHeight]] / 2.0}]]
        $gate setPlacementStatus PLACED
        lappend gates [list $x $y $clock_input]
    }
}
puts [format "clock tree: %d registers and memory pins, %d clock gates and copies near their registers, %d spread out" \
    [llength $free] [llength $gates] [llength $wide_gates]]

# Group the other sinks into taps, zone by zone
set zones [dict create]
foreach sink $free {
    dict lappend zones [clock_zone $geometry {*}[lrange $sink 0 1]] $sink
}
set taps {}
dict for {zone members} $zones {
    foreach part [clock_split $members $tap_sinks $tap_span] {
        set x [clock_mean [lmap member $part {lindex $member 0}]]
        set y [clock_mean [lmap member $part {lindex $member 1}]]
        lappend taps [list {*}[clock_outside $geometry $x $y 10.0] $part]
    }
}

# Merge each small tap into the nearest tap that a straight wire reaches, so
# that its sinks get a leaf level too
set merged 1
while {$merged} {
    set merged 0
    set order {}
    for {set index 0} {$index < [llength $taps]} {incr index} {
        lappend order [list [llength [lindex $taps $index 2]] $index]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry size index
        if {$size >= $tap_min} {
            break
        }
        lassign [lindex $taps $index] x y members
        set best -1
        for {set other 0} {$other < [llength $taps]} {incr other} {
            lassign [lindex $taps $other] other_x other_y other_members
            if {$other == $index || [llength $other_members] + $size > $tap_sinks} {
                continue
            }
            set across [expr {[clock_clear $geometry $x $y $other_x $y] && [clock_clear $geometry $other_x $y $other_x $other_y]}]
            set upward [expr {[clock_clear $geometry $x $y $x $other_y] && [clock_clear $geometry $x $other_y $other_x $other_y]}]
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {($across || $upward) && $distance <= $tap_span && ($best < 0 || $distance < $best_distance)} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best < 0} {
            continue
        }
        set joined [concat [lindex $taps $best 2] $members]
        set tap [list {*}[clock_outside $geometry [clock_mean [lmap member $joined {lindex $member 0}]] \
                      [clock_mean [lmap member $joined {lindex $member 1}]] 10.0] $joined]
        set taps [lreplace [lreplace $taps $best $best $tap] $index $index]
        set merged 1
        break
    }
}

puts "clock tree: [llength $taps] taps of [join [lsort -integer [lmap tap $taps {llength [lindex $tap 2]}]] { }] sinks"

# Serve the taps and gates in the column from branches among them, and the
# others from the nearest pair gap with a clear way to them. A spread gate
# takes the place of a branch, a level higher.
lassign [dict get $geometry column] column_lx column_ux
set lines [lmap gap [dict get $geometry pair_gaps] {expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}}]
set column_nodes {}
set ways [dict create]
foreach node [concat [lmap tap $taps {linsert $tap 2 tap}] [lmap gate $gates {linsert $gate 2 gate}]] {
    lassign $node x y
    if {$x >= $column_lx && $x <= $column_ux} {
        lappend column_nodes $node
        continue
    }
    set best ""
    foreach line $lines {
        set way [clock_way $geometry $line $x $y]
        set length [expr {abs($x - $line) + abs($y - $middle_y)}]
        if {$way ne "" && ($best eq "" || $length < [lindex $best 0])} {
            set best [list $length $line $way]
        }
    }
    if {$best eq ""} {
        error [format "clock tree: no clear way to %.2f %.2f" $x $y]
    }
    lassign $best length line way
    if {$way in {north south}} {
        append way [expr {$x >= $line ? "_east" : "_west"}]
    }
    dict lappend ways [list $line $way] $node
}

# Split them into branches that stay within the load. Branches of a pair gap
# stand at its line in the middle band and run up or down the gap or along
# the band in their own wires.
set branches {}
foreach part [clock_group $column_nodes $fanout $net_load] {
    lappend branches [list [clock_mean [lmap node $part {lindex $node 0}]] \
                           [clock_mean [lmap node $part {lindex $node 1}]] column $part]
}
dict for {key nodes} $ways {
    lassign $key line way
    set x $line
    set y $middle_y
    switch -glob $way {
        north* { set y [expr {$middle_y + 20.0}] }
        south* { set y [expr {$middle_y - 20.0}] }
        east { set x [expr {$line + 20.0}] }
        west { set x [expr {$line - 20.0}] }
    }
    foreach part [clock_group $nodes $fanout $net_load [list $x $y]] {
        lappend branches [list $x $y $line $part]
    }
}
foreach gate $wide_gates {
    lappend branches [list {*}[lrange $gate 0 1] gate [lindex $gate 2]]
}

# Drive the branches from spine drivers at the trunk top, or a hop short of
# a pair gap that lies farther, and the spine drivers from as many roots at
# the pin as their load needs
set spines {}
foreach line [concat $lines column gate] {
    set x $pin_x
    if {$line ni {column gate}} {
        set reach [expr {max(0.0, abs($line - $pin_x) - $hop)}]
        set x [expr {$line < $pin_x ? $pin_x - $reach : $pin_x + $reach}]
    }
    set line_branches [lsearch -all -inline -index 2 -exact $branches $line]
    foreach part [clock_group $line_branches $fanout $net_load [list $x $middle_y]] {
        lappend spines [list $x $middle_y $part]
    }
}
set roots [clock_group $spines [llength $spines] $net_load [list $pin_x $core_ly]]

# Build the tree from the roots down
foreach sink $sinks {
    $sink disconnect
}
set tree_insts {}
set tree_nets {}
set leaf_nets {}
foreach root_spines $roots {
    set root [clock_buffer clock_root_[llength $tree_insts] $master $pin_x [expr {$core_ly + 2.0}]]
    [$root findITerm A] connect $root_net
    lappend tree_insts $root
    set spine_inputs {}
    foreach spine $root_spines {
        lassign $spine x y spine_branches
        set spine_inst [clock_buffer clock_spine_[llength $tree_insts] $master $x $y]
        lappend tree_insts $spine_inst
        lappend spine_inputs [$spine_inst findITerm A]
        set branch_inputs {}
        foreach branch $spine_branches {
            lassign $branch x y line nodes
            if {$line eq "gate"} {
                set inst [$nodes getInst]
                $inst setLocation [clock_dbu [expr {$x - [clock_um [[$inst getMaster] getWidth]] / 2.0}]] \
                    [clock_dbu [expr {$y - [clock_um [[$inst getMaster] getHeight]] / 2.0}]]
                lappend branch_inputs $nodes
                continue
            }
            set branch_inst [clock_buffer clock_branch_[llength $tree_insts] $master $x $y]
            lappend tree_insts $branch_inst
            lappend branch_inputs [$branch_inst findITerm A]
            set node_inputs {}
            foreach node $nodes {
                lassign $node x y kind payload
                if {$kind eq "gate"} {
                    lappend node_inputs $payload
                    continue
                }
                set tap_inst [clock_buffer clock_tap_[llength $leaf_nets] $master $x $y]
                lappend tree_insts $tap_inst
                lappend node_inputs [$tap_inst findITerm A]
                lappend leaf_nets [clock_drive $tap_inst [lmap member $payload {lindex $member 2}]]
                clock_fence $tap_inst [lmap member $payload {[lindex $member 2] getInst}]
            }
            lappend tree_nets [clock_drive $branch_inst $node_inputs]
        }
        lappend tree_nets [clock_drive $spine_inst $branch_inputs]
    }
    lappend tree_nets [clock_drive $root $spine_inputs]
}
puts [format "clock tree: %d roots, %d spine drivers, %d branches, %d taps, %d buffers placed" \
    [llength $roots] [llength $spines] [llength $branches] [llength $leaf_nets] [llength $tree_insts]]

# Connect supplies, legalize and hold the placed buffers
global_connect
detailed_placement
foreach inst $tree_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lassign $::clock_targets($inst) x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {abs([clock_um $placed_x] + [clock_um [[$inst getMaster] getWidth]] / 2.0 - $x) \
        + abs([clock_um $placed_y] + [clock_um [[$inst getMaster] getHeight]] / 2.0 - $y)}]
    if {$moved > 20.0} {
        puts [format "clock tree: %s moved %.1f um from %.2f %.2f" [$inst getName] $moved $x $y]
    }
}

foreach inst $copy_insts {
    $inst setDoNotTouch 1
}
# Route the trunk, spine and branches on double width and spacing. The rule
# covers met3 and met4 alone: on met5 it would take 3.2 um wires between the
# supply straps, and on met1 and met2 it would crowd the pins.
create_ndr -name clock_double -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $tree_nets {
    assign_ndr -ndr clock_double -net [$net getName]
}

# Leave the leaves under the taps and clock gates to the tree builder, and
# the other clocks to it whole
set leaf_names [lmap net $leaf_nets {$net getName}]
foreach gate [concat $gates $wide_gates] {
    foreach output [[[lindex $gate 2] getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend leaf_names [[$output getNet] getName]
        }
    }
}
foreach port [clock_setting EVB_CLOCK_OTHER_PORTS pclk] {
    lappend leaf_names [[[$block findBTerm $port] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $leaf_names \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
puts "clock tree: leaves on [llength $leaf_names] nets"
