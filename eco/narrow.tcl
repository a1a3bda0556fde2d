# Narrow outline ECO

source $::env(SCRIPTS_DIR)/load.tcl

set narrow_dir $::env(RESULTS_DIR)
set narrow_stage $::env(NARROW_STAGE)

# Read a stage database with the flow's libraries
proc narrow_read {odb} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $odb
    puts "narrow: read $odb"
}

# Time the design as the flow does after its clock tree
proc narrow_timing {} {
    set ::clock_tree_built 1
    source $::env(EVB_SDC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(EVB_STAGE_SETUP)]} {
        source $::env(EVB_STAGE_SETUP)
    }
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -to [get_ports scan_out*]
}

# Hole-area rules of met3 to met5 that the technology LEF lacks, for the
# router and its checker. Without them the router closed a 0.17 um2 met4 hole
# (sign-off rule m4.7) with one net's own jog and via pad.
proc narrow_rules {} {
    if {![info exists ::env(NARROW_RULES_TCL)]} {
        error "narrow: NARROW_RULES_TCL is not set"
    }
    source $::env(NARROW_RULES_TCL)
    puts "narrow: hole-area rules read for the router"
}

proc narrow_write {name} {
    set path [file join $::narrow_dir $name]
    write_db $path
    puts "narrow: wrote $path"
}

proc narrow_um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Box as a list of four coordinates
proc narrow_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Net of a cell's pin that reaches a port, or NULL
proc narrow_port_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && ![$net isSpecial]} {
            return $net
        }
    }
    return "NULL"
}

# Clock net that a cell drives, or NULL
proc narrow_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return $net
        }
    }
    return "NULL"
}

# Place clock cells at the centre of their loads, those nearest the
# registers first
proc narrow_place_clock_cells {cells} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [narrow_rect [$block getCoreArea]] core_lx core_ly core_ux core_uy
    set level [dict create]
    foreach inst $cells {
        dict set level $inst 0
    }
    for {set pass 0} {$pass < [llength $cells]} {incr pass} {
        set changed 0
        foreach inst $cells {
            foreach iterm [[narrow_clock_net $inst] getITerms] {
                set load [$iterm getInst]
                if {$load ne $inst && [dict exists $level $load] && [dict get $level $load] >= [dict get $level $inst]} {
                    dict set level $inst [expr {[dict get $level $load] + 1}]
                    set changed 1
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    foreach inst [lsort -command [list narrow_by_level $level] $cells] {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [[narrow_clock_net $inst] getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || [$iterm isOutputSignal]} {
                continue
            }
            set box [$load getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count == 0} {
            continue
        }
        set master [$inst getMaster]
        set x [expr {$x / $count - [$master getWidth] / 2.0}]
        set y [expr {$y / $count - [$master getHeight] / 2.0}]
        set x [expr {$core_lx + $site_width * round(($x - $core_lx) / $site_width)}]
        set y [expr {$core_ly + $row_height * round(($y - $core_ly) / $row_height)}]
        set x [expr {max($core_lx, min($x, $core_ux - [$master getWidth]))}]
        set y [expr {max($core_ly, min($y, $core_uy - [$master getHeight]))}]
        $inst setLocation $x $y
    }
}

proc narrow_by_level {level a b} {
    return [expr {[dict get $level $a] - [dict get $level $b]}]
}

# Put every cell that the ECO did not move under dont_touch, and return them
proc narrow_hold_unmoved {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbBoolProperty_find $inst narrow_moved] eq "NULL" && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}

proc narrow_release {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# Worst slacks as the router reads them
proc narrow_slack {} {
    foreach kind {max min} name {setup hold} {
        puts "narrow: worst $name slack [format %.3f [expr {[sta::worst_slack_cmd $kind] * 1e9}]] ns"
    }
}

# Place and master of every cell
proc narrow_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells $inst [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Signal nets on cells that are new, moved or resized since the given record
proc narrow_changed_nets {before} {
    set nets [dict create]
    set moved 0
    set resized 0
    set added 0
    set distance 0
    set far 0
    set others 0
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        set master [[$inst getMaster] getName]
        if {![dict exists $before $inst]} {
            incr added
        } else {
            lassign [dict get $before $inst] x0 y0 master0
            if {$x == $x0 && $y == $y0 && $master eq $master0} {
                continue
            }
            if {$master ne $master0} {
                incr resized
            }
            if {$x != $x0 || $y != $y0} {
                incr moved
                if {[odb::dbBoolProperty_find $inst narrow_moved] eq "NULL"} {
                    incr others
                }
                set step [expr {abs($x - $x0) + abs($y - $y0)}]
                set distance [expr {$distance + $step}]
                set far [expr {max($far, $step)}]
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    puts "narrow: $moved cells moved ($others of them outside the strip) by [narrow_um $distance] um in all,\
        farthest [narrow_um $far] um; $resized resized, $added added"
    return $nets
}

# Remove the wires of the given nets, so that the router routes them anew
proc narrow_unroute {nets} {
    set count 0
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "narrow: removed the wires of $count nets"
}

# Cut the strip: outline, rows, taps, pins, grid and blockages
proc narrow_stage_outline {} {
    narrow_read $::env(NARROW_BASE_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [narrow_rect [$block getDieArea]] die_lx die_ly die_ux die_uy
    lassign [narrow_rect [$block getCoreArea]] core_lx core_ly core_ux core_uy

    # Strip width from the free area of the base outline as built
    set macros 0.0
    set macro_ux $core_lx
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            set macros [expr {$macros + double([$box dx]) * [$box dy]}]
            set macro_ux [expr {max($macro_ux, [$box xMax])}]
        }
    }
    set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    set free [expr {$core_area - $macros}]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set strip_exact [expr {0.1 * $free / ($core_uy - $core_ly)}]
    set strip [expr {$site_width * round($strip_exact / $site_width)}]
    set new_core_ux [expr {$core_ux - $strip}]
    set new_die_ux [expr {$die_ux - $strip}]
    puts [format "narrow: free area %.0f um2 (core %.0f less memories %.0f)" \
        [expr {$free / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {$macros / $dbu / $dbu}]]
    puts "narrow: strip [narrow_um $strip] um ([format %.3f [expr {$strip_exact / $dbu}]] um on the site grid of [narrow_um $site_width] um)"
    puts "narrow: core east edge [narrow_um $core_ux] to [narrow_um $new_core_ux] um, die east edge [narrow_um $die_ux] to [narrow_um $new_die_ux] um"

    # The memories must stay clear of the new edge with their halo
    set halo [expr {round($::env(EVB_MACRO_HALO) * $dbu)}]
    if {$macro_ux + $halo > $new_core_ux} {
        error "narrow: a memory ends at [narrow_um $macro_ux] um, within its halo of the new core edge"
    }

    # Fillers and metal fill are laid again at the end
    remove_fillers
    set fills 0
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
        incr fills
    }
    puts "narrow: removed $fills metal fill shapes"

    # Outline
    $block setDieArea [odb::Rect $die_lx $die_ly $new_die_ux $die_uy]
    $block setCoreArea [odb::Rect $core_lx $core_ly $new_core_ux $core_uy]

    # Taps in the strip go with it
    set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
    set taps 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master && [[$inst getBBox] xMax] > $new_core_ux} {
            odb::dbInst_destroy $inst
            incr taps
        }
    }
    puts "narrow: removed $taps taps in the strip"

    # Rows cut back to the new core edge
    set cut {}
    set dropped 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $new_core_ux} {
            continue
        }
        set name [$row getName]
        set row_site [$row getSite]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        set sites [expr {($new_core_ux - $x) / $spacing}]
        if {$sites < 1} {
            incr dropped
            continue
        }
        lappend cut [odb::dbRow_create $block $name $row_site $x $y $orient $direction $sites $spacing]
    }
    puts "narrow: cut [llength $cut] rows back to the new edge, dropped $dropped"

    # Taps at the new row ends where no tap lies within the tap distance
    # along either well of the row. A well is shared with the abutting row.
    set distance [expr {round($::env(NARROW_TAP_DISTANCE) * $dbu)}]
    set tap_x [expr {$new_core_ux - [$tap_master getWidth]}]
    set nearest [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tap_master} {
            continue
        }
        set box [$inst getBBox]
        set gap [expr {$new_core_ux - ([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMin]
        if {![dict exists $nearest $y] || $gap < [dict get $nearest $y]} {
            dict set nearest $y $gap
        }
    }
    set added 0
    foreach row $cut {
        set box [$row getBBox]
        set height [$box dy]
        set own [expr {[dict exists $nearest [$box yMin]] ? [dict get $nearest [$box yMin]] : 1e12}]
        set below [expr {[dict exists $nearest [expr {[$box yMin] - $height}]] ? [dict get $nearest [expr {[$box yMin] - $height}]] : 1e12}]
        set above [expr {[dict exists $nearest [$box yMax]] ? [dict get $nearest [$box yMax]] : 1e12}]
        if {min($own, $below) <= $distance && min($own, $above) <= $distance} {
            continue
        }
        set tap [odb::dbInst_create $block $tap_master "TAP_EDGE_[$row getName]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $tap_x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
    puts "narrow: added $added taps at row ends"

    # East pins move west with the edge; supply pins are cut at it
    set moved_pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set changed 0
            foreach box [$bpin getBoxes] {
                lassign [narrow_rect $box] lx ly ux uy
                set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
                if {$supply && $ux > $new_core_ux && ($ux <= $new_die_ux || $ux != $die_ux)} {
                    # A supply pin on a strap that the grid cut at the new core
                    # edge, or that the grid generator ended in the strip (the
                    # south met5 strap of the 5.348 mm2 base ends 60 um into it),
                    # is cut there as the strap is below
                    set changed 1
                    if {$lx >= $new_core_ux} {
                        continue
                    }
                    set ux $new_core_ux
                } elseif {$ux > $new_die_ux} {
                    if {$ux != $die_ux} {
                        error "narrow: pin [$bterm getName] ends at [narrow_um $ux] um, inside the strip"
                    }
                    if {$lx >= $new_die_ux} {
                        set lx [expr {$lx - $strip}]
                    }
                    set ux $new_die_ux
                    set changed 1
                }
                lappend boxes [list [$box getTechLayer] $lx $ly $ux $uy]
            }
            if {!$changed} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
            if {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
                incr moved_pins
            }
        }
    }
    puts "narrow: moved $moved_pins east pins west by [narrow_um $strip] um"

    # A met4 strap pair for the channel east of the memories. The base grid's
    # met4 pitch leaves the channel's rows at the memories' height without a
    # strap once the strip is gone, so the westmost full-height strap of each
    # supply in the strip is copied into the channel with its via stacks.
    set channel_lx [expr {$macro_ux + $halo}]
    set channel_width [expr {$new_core_ux - $channel_lx}]
    set index 0
    foreach name {VDD VSS} {
        incr index
        set net [$block findNet $name]
        set source ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                if {[$box xMin] >= $new_core_ux && [$box dy] >= 0.99 * ($core_uy - $core_ly)} {
                    set center [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$source eq "" || $center < [lindex $source 1]} {
                        set source [list $swire $center]
                    }
                }
            }
        }
        if {$source eq ""} {
            error "narrow: no full-height met4 strap of $name in the strip to copy into the channel"
        }
        lassign $source swire center
        set target [expr {$channel_lx + 10 * round($index * $channel_width / 3.0 / 10)}]
        set shift [expr {$target - $center}]
        set copied 0
        foreach box [$swire getWires] {
            if {([$box xMin] + [$box xMax]) / 2 != $center} {
                continue
            }
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
                    [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
            }
            incr copied
        }
        odb::dbIntProperty_create $block narrow_strap_$name $target
        puts "narrow: $name strap copied from [narrow_um $center] um into the channel at [narrow_um $target] um, $copied shapes"
    }

    # Supply wires: rails and straps end at the new edges, and what lies in
    # the strip goes
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set trimmed 0
        set removed 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lassign [narrow_rect $box] lx ly ux uy
                if {$ux <= $new_core_ux} {
                    continue
                }
                if {$lx >= $new_core_ux} {
                    odb::dbSBox_destroy $box
                    incr removed
                    continue
                }
                if {[$box isVia]} {
                    error "narrow: a via of [$net getName] at [narrow_um $lx] um crosses the new core edge"
                }
                if {$ux == $die_ux} {
                    set end $new_die_ux
                } elseif {$ux == $core_ux} {
                    set end $new_core_ux
                } elseif {[$box getWireShapeType] eq "STRIPE"} {
                    # A strap that the grid generator ended on a strap in the strip
                    set end $new_core_ux
                    puts "narrow: a [[$box getTechLayer] getName] strap of [$net getName] at [narrow_um $ly] um ended at [narrow_um $ux] um, now at the new core edge"
                } else {
                    error "narrow: a [[$box getTechLayer] getName] wire of [$net getName] ends at [narrow_um $ux] um, inside the strip"
                }
                odb::dbSBox_create $swire [$box getTechLayer] $lx $ly $end $uy [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr trimmed
            }
        }
        puts "narrow: [$net getName] grid: $trimmed rails and straps cut at the new edges, $removed shapes removed"
    }

    # Placement blockages in the keep-out end at the new core edge
    foreach blockage [$block getBlockages] {
        lassign [narrow_rect [$blockage getBBox]] lx ly ux uy
        if {$ux <= $new_core_ux} {
            continue
        }
        set soft [$blockage isSoft]
        odb::dbBlockage_destroy $blockage
        if {$lx < $new_core_ux} {
            set blockage [odb::dbBlockage_create $block $lx $ly $new_core_ux $uy]
            if {$soft} {
                $blockage setSoft
            }
        }
    }

    # Vertical tracks end at the new die edge
    foreach grid [$block getTrackGrids] {
        set layer [$grid getTechLayer]
        set patterns_x {}
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
            lappend patterns_x [$grid getGridPatternX $i]
        }
        set patterns_y {}
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            lappend patterns_y [$grid getGridPatternY $i]
        }
        odb::dbTrackGrid_destroy $grid
        set grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $patterns_x {
            lassign $pattern origin count step
            set count [expr {min($count, ($new_die_ux - $origin - 1) / $step + 1)}]
            $grid addGridPatternX $origin $count $step
        }
        foreach pattern $patterns_y {
            $grid addGridPatternY {*}$pattern
        }
    }

    global_connect
    odb::dbIntProperty_create $block narrow_strip $strip
    narrow_write 1_outline.odb
}

# Move the cells out of the strip and legalize them with the rest held
proc narrow_stage_place {} {
    narrow_read [file join $::narrow_dir 1_outline.odb]
    narrow_timing
    set block [ord::get_db_block]
    lassign [narrow_rect [$block getCoreArea]] core_lx core_ly core_ux core_uy
    set strip [[odb::dbIntProperty_find $block narrow_strip] getValue]

    # The channel east of the memories, with their halo, takes the strip's cells
    set macro_ux $core_lx
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set macro_ux [expr {max($macro_ux, [[$inst getBBox] xMax])}]
        }
    }
    set window [expr {$core_ux - $macro_ux - round($::env(EVB_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    puts "narrow: channel east of the memories [narrow_um $window] um"
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]

    # Cells east of the new edge, and those under the new taps
    set edge_taps {}
    foreach inst [$block getInsts] {
        if {[string match TAP_EDGE_* [$inst getName]]} {
            lappend edge_taps [narrow_rect [$inst getBBox]]
        }
    }
    set moved {}
    set held {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # The planned clock tree's buffers are FIRM, and move like any other cell
        if {[$master getType] eq "BLOCK" || [$inst getPlacementStatus] in {LOCKED COVER}} {
            continue
        }
        set status([$inst getName]) [$inst getPlacementStatus]
        lassign [narrow_rect [$inst getBBox]] lx ly ux uy
        set move [expr {$ux > $core_ux}]
        foreach tap $edge_taps {
            lassign $tap tlx tly tux tuy
            if {$lx < $tux && $ux > $tlx && $ly < $tuy && $uy > $tly} {
                set move 1
            }
        }
        if {$move} {
            lappend moved $inst
        } else {
            lappend held $inst
        }
    }
    puts "narrow: [llength $moved] cells to move, [llength $held] held"
    foreach inst $moved {
        odb::dbBoolProperty_create $inst narrow_moved 1
        $inst setPlacementStatus PLACED
    }

    # Start each moved cell beside its old spot: the strip is pressed into the
    # window west of the new edge, so that its cells keep their order and the
    # port buffers stay at their pins
    set before [narrow_cells]
    global_route -start_incremental
    set port_buffers {}
    foreach inst $moved {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set offset [expr {max(0, $x + $width - $core_ux)}]
        set target [expr {$core_ux - $width - $window + $offset * $window / double($strip)}]
        set target [expr {$core_lx + $site_width * round(($target - $core_lx) / double($site_width))}]
        set target [expr {min($target, $core_ux - $width)}]
        $inst setLocation $target $y
        if {[$inst isDoNotTouch] && [narrow_port_net $inst] ne "NULL"} {
            lappend port_buffers $inst
        }
    }

    # Spread the moved logic with every other cell held in place, the port
    # buffers at their pins and the clock cells out of the placer's reach
    set clock_cells [lmap inst $moved {expr {[narrow_clock_net $inst] ne "NULL" ? $inst : [continue]}}]
    set fixed [concat $held $port_buffers $clock_cells]
    foreach inst $fixed {
        $inst setPlacementStatus LOCKED
    }
    global_placement -incremental -density $::env(NARROW_PLACE_DENSITY)
    foreach inst [concat $port_buffers $clock_cells] {
        $inst setPlacementStatus PLACED
    }

    # Each moved clock cell goes to the middle of what it drives, leaves
    # first, as the tree builder would have put it
    narrow_place_clock_cells $clock_cells
    puts "narrow: [llength $clock_cells] clock cells put among their sinks, [llength $port_buffers] port buffers at their pins"
    source $::env(PRE_DETAIL_PLACE_TCL)
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus $status([$inst getName])
    }

    # Check without the tie cell padding, which the base layout breaks in a
    # few places that the ECO does not touch
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose

    # Wires of nets whose pins moved, and of nets that ran through the strip
    set nets [narrow_changed_nets $before]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getBBox] xMax] >= [[$block getDieArea] xMax] && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
            dict set nets [$bterm getNet] 1
        }
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![dict exists $nets $net]} {
            set box [$wire getBBox]
            if {$box ne "NULL" && [$box xMax] > $core_ux} {
                dict set nets $net 1
            }
        }
    }

    # Wires that cross the channel straps' via stacks, which sit on every
    # rail, are routed again
    set crossing 0
    foreach name {VDD VSS} {
        set x [[odb::dbIntProperty_find $block narrow_strap_$name] getValue]
        set lx [expr {$x - 2 * [$block getDbUnitsPerMicron]}]
        set ux [expr {$x + 2 * [$block getDbUnitsPerMicron]}]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL" || [dict exists $nets $net]} {
                continue
            }
            set box [$wire getBBox]
            if {$box ne "NULL" && [$box xMin] < $ux && [$box xMax] > $lx} {
                dict set nets $net 1
                incr crossing
            }
        }
    }
    puts "narrow: $crossing nets cross the channel straps"
    narrow_unroute $nets

    # Global routes of the changed nets
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -format end -group_path_count 5
    narrow_write 2_place.odb
}

# Timing repair of the moved logic on its global routes
proc narrow_stage_repair {} {
    narrow_read [file join $::narrow_dir 2_place.odb]
    narrow_timing
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns

    # Repair the moved logic alone. Left free, the setup repair resized 3,676
    # cells all over the block for 70 endpoints of the moved counters.
    set held [narrow_hold_unmoved]
    set before [narrow_cells]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -verbose
    narrow_release $held
    source $::env(PRE_DETAIL_PLACE_TCL)
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    narrow_unroute [narrow_changed_nets $before]
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -format end -group_path_count 5
    narrow_write 3_repair.odb
}

# Detailed routing of the changed nets, antennas and the routed repair
proc narrow_stage_route {} {
    narrow_read [file join $::narrow_dir 3_repair.odb]
    narrow_timing
    narrow_rules

    # Antennas on the new global routes, with the flow's margin
    repair_antennas -ratio_margin $::env(EVB_ANTENNA_MARGIN)

    # Cell contacts under met1 pins as obstructions, as the flow routes
    if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
        source $::env(PRE_DETAIL_ROUTE_TCL)
    }

    # Route what has no wires; sound wires stay. The routed repair hook reads
    # the same arguments.
    set ::all_args [list -output_drc $::env(REPORTS_DIR)/4_route_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    detailed_route {*}$::all_args

    # Even out the moved clock branches on their routes, then the flow's
    # routed repair, the rest of each tree and the unmoved logic held in both.
    # Left free, the routed repair's clock pass reshaped the base tree: on the
    # 5.348 mm2 base it changed 1,794 clock cells and connections, took the
    # routed skew of clk from 694 to 722 ps at its own reading, and left 3.236
    # ns of insertion and 0.640 ns of skew at ss_100C_1v60 against 3.2 and 0.6,
    # where the base reads 3.169 and 0.534 (runs/signoff_narrow_5.rst).
    set held [narrow_hold_unmoved]
    if {[info exists ::env(NARROW_CLOCK_TCL)]} {
        source $::env(NARROW_CLOCK_TCL)
    }
    if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
        source $::env(POST_DETAIL_ROUTE_TCL)
    }
    narrow_release $held
    check_antennas
    narrow_slack
    narrow_write 4_route.odb
}

# Fillers, metal fill and the final views
proc narrow_stage_finish {} {
    narrow_read [file join $::narrow_dir 4_route.odb]
    narrow_rules
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    density_fill -rules $::env(FILL_CONFIG)
    global_connect

    # The router's own count of violations on the finished layout
    drt::check_drc -output_file $::env(REPORTS_DIR)/6_drc.rpt

    write_db [file join $::narrow_dir 6_final.odb]
    write_def [file join $::narrow_dir 6_final.def]
    write_verilog -remove_cells [find_physical_only_masters] [file join $::narrow_dir 6_final.v]
    puts "narrow: wrote 6_final.odb, 6_final.def and 6_final.v"
}

if {[info commands narrow_stage_$narrow_stage] eq ""} {
    error "narrow: unknown stage $narrow_stage"
}
narrow_stage_$narrow_stage
