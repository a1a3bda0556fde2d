# Floorplan geometry

proc plan_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "floorplan setting $name is not set"
    }
    return $::env($name)
}

proc plan_dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc plan_snap {value grid mode} {
    set steps [expr {$value / $grid}]
    switch $mode {
        down { set steps [expr {floor($steps + 1e-6)}] }
        up { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {round($steps * $grid * 1000.0) / 1000.0}]
}

proc plan_box {box} {
    set dbu [plan_dbu]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Compute the plan of the open block
proc evb_plan {} {
    set block [ord::get_db_block]
    lassign [plan_box [$block getDieArea]] die_lx die_ly die_ux die_uy
    lassign [plan_box [$block getCoreArea]] core_lx core_ly core_ux core_uy

    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / double([plan_dbu])}]

    set width 683.1
    set height 416.54
    set gap [plan_setting EVB_PAIR_GAP]
    set keepout [plan_setting EVB_EAST_KEEPOUT]
    set pitch [plan_setting EVB_MACRO_TOP_PITCH]
    set offset [plan_setting EVB_MACRO_TOP_OFFSET]

    set base_ux $core_ux
    set topology [plan_setting EVB_TOPOLOGY]
    if {$topology ni {column west}} {
        error "floorplan topology $topology is not column or west"
    }
    set read_facing [plan_setting EVB_READ_FACING]

    # East pair against the keep-out
    set x6 [expr {$core_lx + [plan_snap [expr {$base_ux - $keepout - $width - $core_lx}] $site_width down]}]
    set x4 [expr {$core_lx + [plan_snap [expr {$x6 - $width - $gap - $core_lx}] $site_width down]}]

    # West pair behind a channel of tapped rows at the west core edge, or
    # beside the east pair, which leaves the whole west end to the cluster
    if {$topology eq "west"} {
        set x2 [expr {$core_lx + [plan_snap [expr {$x4 - $width - $gap - $core_lx}] $site_width down]}]
        set x0 [expr {$core_lx + [plan_snap [expr {$x2 - $width - $gap - $core_lx}] $site_width down]}]
    } else {
        set x0 [expr {$core_lx + [plan_snap [plan_setting EVB_WEST_CHANNEL] $site_width up]}]
        set x2 [expr {$x0 + [plan_snap [expr {$width + $gap}] $site_width up]}]
    }

    # North row top edge on the routing grid, north band at least its target
    set north_top [expr {[plan_snap [expr {$core_uy - [plan_setting EVB_BAND_NORTH] - $offset}] $pitch down] + $offset}]
    set north_y [expr {$north_top - $height}]

    # South row below a middle band of at least its target
    set south_top [expr {[plan_snap [expr {$north_y - [plan_setting EVB_BAND_MIDDLE] - $offset}] $pitch down] + $offset}]
    set south_y [expr {$south_top - $height}]

    # Orientations. With the read ports facing the outer bands, the write lanes
    # run in the middle band and the read data in the outer bands. With the
    # read ports facing the middle band, the read data and the memories' read
    # clocks come to the middle band, and each write lane runs along its own
    # outer band.
    switch $read_facing {
        outer {
            set orients {0 MY 2 R0 4 MY 6 R0 1 R180 3 MX 5 R180 7 MX}
            set read_bands {north_band south_band}
            set write_bands {middle_band middle_band}
        }
        middle {
            set orients {0 R180 2 MX 4 R180 6 MX 1 MY 3 R0 5 MY 7 R0}
            set read_bands {middle_band middle_band}
            set write_bands {north_band south_band}
        }
        default {
            error "read ports facing $read_facing, not outer or middle"
        }
    }
    set macros [dict create]
    foreach {index x north} [list 0 $x0 1  2 $x2 1  4 $x4 1  6 $x6 1  1 $x0 0  3 $x2 0  5 $x4 0  7 $x6 0] {
        set y [expr {$north ? $north_y : $south_y}]
        dict set macros $index [list $x $y [dict get $orients $index]]
    }

    # The cluster's column: between the pairs, or the west end
    if {$topology eq "west"} {
        set column_lx $core_lx
        set column_ux $x0
    } else {
        set column_lx [expr {$x2 + $width}]
        set column_ux $x4
    }

    # Column groups: four over each macro pair, or eight evenly from the west
    # core edge to the keep-out
    set groups {}
    if {$topology eq "west"} {
        set west_pitch [expr {($x6 + $width - $core_lx) / 8.0}]
        set east_pitch $west_pitch
        for {set g 0} {$g < 8} {incr g} {
            lappend groups [expr {$core_lx + ($g + 0.5) * $west_pitch}]
        }
    } else {
        set west_pitch [expr {($column_lx - $core_lx) / 4.0}]
        set east_pitch [expr {($x6 + $width - $column_ux) / 4.0}]
        for {set g 0} {$g < 4} {incr g} {
            lappend groups [expr {$core_lx + ($g + 0.5) * $west_pitch}]
        }
        for {set g 0} {$g < 4} {incr g} {
            lappend groups [expr {$column_ux + ($g + 0.5) * $east_pitch}]
        }
    }

    return [dict create \
        topology $topology \
        read_facing $read_facing \
        read_bands $read_bands \
        write_bands $write_bands \
        die [list $die_lx $die_ly $die_ux $die_uy] \
        core [list $core_lx $core_ly $core_ux $core_uy] \
        base_ux $base_ux \
        site_width $site_width \
        macro_size [list $width $height] \
        macros $macros \
        column [list $column_lx $core_ly $column_ux $core_uy] \
        south_band [list $core_lx $core_ly $core_ux $south_y] \
        middle_band [list $core_lx $south_top $core_ux $north_y] \
        north_band [list $core_lx $north_top $core_ux $core_uy] \
        group_x $groups \
        group_pitch [expr {min($west_pitch, $east_pitch)}] \
        gap_pairs [expr {$topology eq "west" ? {0 2 2 4 4 6 1 3 3 5 5 7} : {0 2 4 6 1 3 5 7}}] \
        keepout [list [expr {$base_ux - $keepout}] $core_ly $core_ux $core_uy]]
}

# Instance name without the escapes of the netlist reader
proc plan_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Find the page memory of index i
proc plan_macro {index} {
    set name "g_page\[$index\].u_page_ram.u_sram"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [plan_name $inst] eq $name} {
            return $inst
        }
    }
    error "page memory $index ($name) not found"
}

# Instances whose names start with one of the prefixes
proc plan_insts {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plan_name $inst]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Area of the instances in square microns
proc plan_area {insts} {
    set dbu [plan_dbu]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    return $area
}

# Parts of a box that none of the other boxes cover
proc plan_subtract {box others} {
    lassign $box lx ly ux uy
    set cuts [list $ly $uy]
    foreach other $others {
        lassign $other olx oly oux ouy
        foreach y [list $oly $ouy] {
            if {$y > $ly && $y < $uy} {
                lappend cuts $y
            }
        }
    }
    set cuts [lsort -real -unique $cuts]
    set parts {}
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set spans [list [list $lx $ux]]
        foreach other $others {
            lassign $other olx oly oux ouy
            if {$middle <= $oly || $middle >= $ouy} {
                continue
            }
            set left {}
            foreach span $spans {
                lassign $span a b
                if {$oux <= $a || $olx >= $b} {
                    lappend left $span
                    continue
                }
                if {$olx > $a} {
                    lappend left [list $a $olx]
                }
                if {$oux < $b} {
                    lappend left [list $oux $b]
                }
            }
            set spans $left
        }
        foreach span $spans {
            lassign $span a b
            if {$b - $a > 1.0} {
                lappend parts [list $a $bottom $b $top]
            }
        }
    }
    return $parts
}

# Cells of each unit: named cells by prefix, then the unnamed logic around them
proc plan_units {units {passes 3}} {
    set block [ord::get_db_block]
    set fanout_limit [plan_setting EVB_UNIT_NET_FANOUT]
    array set owner {}
    set free {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set name [plan_name $inst]
        set unit ""
        dict for {candidate prefixes} $units {
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} {
                    set unit $candidate
                    break
                }
            }
            if {$unit ne ""} {
                break
            }
        }
        if {$unit ne ""} {
            set owner($inst) $unit
        } elseif {[string first . $name] >= 0} {
            set owner($inst) ""
        } else {
            lappend free $inst
        }
    }

    # Grow each unit over its unnamed logic. A gate joins a unit when every
    # named or joined cell beside it belongs to that unit.
    for {set pass 0} {$pass < $passes} {incr pass} {
        set left {}
        foreach inst $free {
            set seen {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set pins [$net getITerms]
                if {[llength $pins] > $fanout_limit} {
                    continue
                }
                foreach other $pins {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[info exists owner($neighbour)]} {
                        lappend seen $owner($neighbour)
                    }
                }
            }
            set seen [lsort -unique $seen]
            if {[llength $seen] == 1 && [lindex $seen 0] ne ""} {
                set owner($inst) [lindex $seen 0]
            } else {
                lappend left $inst
            }
        }
        set free $left
    }

    set members [dict create]
    dict for {unit prefixes} $units {
        dict set members $unit {}
    }
    foreach {inst unit} [array get owner] {
        if {$unit ne ""} {
            dict lappend members $unit $inst
        }
    }
    return $members
}

# Registers that drive the output ports, through buffers
proc plan_port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
                break
            }
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Clock domain of a register: its clock port, found back through clock gates
# and buffers, with _fall added for a falling-edge register
proc plan_clock_domain {inst} {
    set pin [$inst findITerm CLK]
    set edge ""
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
        set edge _fall
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]$edge
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach name {CLK A A_N} {
                set input [$driver findITerm $name]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}
