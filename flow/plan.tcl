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

    # West pair behind a channel of tapped rows at the west core edge
    set x0 [expr {$core_lx + [plan_snap [plan_setting EVB_WEST_CHANNEL] $site_width up]}]
    set x2 [expr {$x0 + [plan_snap [expr {$width + $gap}] $site_width up]}]

    # East pair against the keep-out
    set x6 [expr {$core_lx + [plan_snap [expr {$base_ux - $keepout - $width - $core_lx}] $site_width down]}]
    set x4 [expr {$core_lx + [plan_snap [expr {$x6 - $width - $gap - $core_lx}] $site_width down]}]

    # North row top edge on the routing grid, north band at least its target
    set north_top [expr {[plan_snap [expr {$core_uy - [plan_setting EVB_BAND_NORTH] - $offset}] $pitch down] + $offset}]
    set north_y [expr {$north_top - $height}]

    # South row below a middle band of at least its target
    set south_top [expr {[plan_snap [expr {$north_y - [plan_setting EVB_BAND_MIDDLE] - $offset}] $pitch down] + $offset}]
    set south_y [expr {$south_top - $height}]

    set macros [dict create]
    foreach {index x north orient} [list \
            0 $x0 1 MY  2 $x2 1 R0  4 $x4 1 MY  6 $x6 1 R0 \
            1 $x0 0 R180  3 $x2 0 MX  5 $x4 0 R180  7 $x6 0 MX] {
        set y [expr {$north ? $north_y : $south_y}]
        dict set macros $index [list $x $y $orient]
    }

    set column_lx [expr {$x2 + $width}]
    set column_ux $x4

    # Column groups: four over each macro pair
    set groups {}
    set west_pitch [expr {($column_lx - $core_lx) / 4.0}]
    set east_pitch [expr {($x6 + $width - $column_ux) / 4.0}]
    for {set g 0} {$g < 4} {incr g} {
        lappend groups [expr {$core_lx + ($g + 0.5) * $west_pitch}]
    }
    for {set g 0} {$g < 4} {incr g} {
        lappend groups [expr {$column_ux + ($g + 0.5) * $east_pitch}]
    }

    return [dict create \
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
