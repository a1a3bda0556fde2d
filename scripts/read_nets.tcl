# Repair cells and wiring of the read command and read data nets

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set plan [evb_plan]
lassign [dict get $plan column] column_lx column_ly column_ux column_uy

# Tell an instance of the flow's repair from a synthesized one by its name
proc inserted {inst} {
    return [regexp {^(load_slew|max_cap|max_length|wire|rebuffer|hold|split|clone)[0-9]} [plan_name $inst]]
}

# Half perimeter of a net's pins in microns, and whether it crosses a vertical line
proc net_box {net} {
    set dbu [plan_dbu]
    set lx 1e12
    set ly 1e12
    set ux -1e12
    set uy -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set lx [expr {min($lx, $x)}]
        set ly [expr {min($ly, $y)}]
        set ux [expr {max($ux, $x)}]
        set uy [expr {max($uy, $y)}]
    }
    return [list $lx $ly $ux $uy]
}

# Walk the nets behind the outputs of the instances whose names match, through
# the repair's cells and the synthesis' buffers, and count the repair cells,
# the nets, their wire length and the nets that cross the column's edges
proc count_tree {label patterns} {
    global column_lx column_ux
    set dbu [plan_dbu]
    set front {}
    set sources 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plan_name $inst]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        incr sources
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend front [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    set area 0.0
    set count 0
    set nets 0
    set length 0.0
    set crossings 0
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            incr nets
            lassign [net_box $net] lx ly ux uy
            set length [expr {$length + ($ux - $lx) + ($uy - $ly)}]
            foreach edge [list $column_lx $column_ux] {
                if {$lx < $edge && $ux > $edge} {
                    incr crossings
                }
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $seen $load]} {
                    continue
                }
                set master [$load getMaster]
                if {[inserted $load]} {
                    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
                    incr count
                } elseif {![regexp {__(buf|clkbuf)_} [$master getName]]} {
                    continue
                }
                dict set seen $load 1
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    puts [format "%-16s %4d sources %5d repair cells %8.1f um2 %5d nets %8.0f um %4d column edge crossings" \
        $label $sources $count $area $nets $length $crossings]
}

# Walk the logic cone from the outputs of the matching instances to the next
# registers, counting each net once over all cones
set ::counted [dict create]
proc count_cone {label patterns} {
    global column_lx column_ux
    set dbu [plan_dbu]
    set front {}
    set sources 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plan_name $inst]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        incr sources
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend front [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    set area 0.0
    set count 0
    set cells 0
    set nets 0
    set length 0.0
    set crossings 0
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $::counted $net]} {
                continue
            }
            dict set ::counted $net 1
            incr nets
            lassign [net_box $net] lx ly ux uy
            set length [expr {$length + ($ux - $lx) + ($uy - $ly)}]
            foreach edge [list $column_lx $column_ux] {
                if {$lx < $edge && $ux > $edge} {
                    incr crossings
                }
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                set master [$load getMaster]
                if {![$iterm isInputSignal] || [dict exists $seen $load] || [$master isSequential] || [$master getType] ne "CORE"} {
                    continue
                }
                dict set seen $load 1
                incr cells
                if {[inserted $load]} {
                    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
                    incr count
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    puts [format "%-16s %4d sources %6d gates %5d repair cells %8.1f um2 %6d nets %8.0f um %4d column edge crossings" \
        $label $sources $cells $count $area $nets $length $crossings]
}

puts "read_nets: column edges at x $column_lx and $column_ux"

# Buffer trees of single registers
count_tree read_enable {u_sequencer.enable_command*}
count_tree address_command {u_sequencer.address_command*}
count_tree address_copies {g_read*.address_copy*}
count_tree page_beat {u_sequencer.page\\[* u_sequencer.beat\\[*}
count_tree tag {u_sequencer.tag_bunch*}
count_tree tag_copies {g_page*.check_tag*}
count_tree capture {g_page*.capture*}
count_tree read_data {g_page*.u_sram}

# Cones from the memories to the hit queue and the error flags
count_cone read_cone {g_page*.u_sram g_page*.capture* g_page*.check* u_sequencer.tag_bunch*}

# Place every memory pin of each address copy in the band that its macro edge
# faces or in the side gap, and give its Manhattan distance from the copy
proc pin_region {macro x y} {
    set plan [evb_plan]
    lassign [plan_box [$macro getBBox]] lx ly ux uy
    if {abs($x - $lx) < 2.0 || abs($x - $ux) < 2.0} {
        return side_gap
    }
    set y [expr {abs($y - $uy) < 2.0 ? $y + 4.0 : $y - 4.0}]
    foreach band {north_band middle_band south_band} {
        lassign [dict get $plan $band] band_lx band_ly band_ux band_uy
        if {$y >= $band_ly && $y <= $band_uy} {
            return $band
        }
    }
    return side_gap
}
set dbu [plan_dbu]
foreach inst [$block getInsts] {
    if {![string match {g_read*.address_copy*} [plan_name $inst]] && ![string match {u_sequencer.address_command*} [plan_name $inst]]} {
        continue
    }
    set origin [$inst getBBox]
    set ox [expr {([$origin xMin] + [$origin xMax]) / 2.0 / $dbu}]
    set oy [expr {([$origin yMin] + [$origin yMax]) / 2.0 / $dbu}]
    set front [list [[$inst findITerm Q] getNet]]
    set far [dict create]
    set count [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$load getMaster] getType] eq "BLOCK"} {
                    set box [$iterm getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    set region [pin_region $load $x $y]
                    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                    dict incr count $region
                    if {![dict exists $far $region] || [dict get $far $region] < $distance} {
                        dict set far $region $distance
                    }
                } elseif {[inserted $load] || [regexp {__(buf|clkbuf)_} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                }
            }
        }
        set front $next
    }
    set text [format "address_pins     %-36s" [plan_name $inst]]
    foreach region {north_band side_gap middle_band south_band} {
        if {[dict exists $count $region]} {
            append text [format " %s %d to %.0f um" $region [dict get $count $region] [dict get $far $region]]
        }
    }
    puts $text
}
