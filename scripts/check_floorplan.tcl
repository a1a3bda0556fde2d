# Floorplan and scan targets of a placed layout

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [plan_dbu]
set plan [evb_plan]
lassign [dict get $plan die] die_lx die_ly die_ux die_uy
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
set base_ux [dict get $plan base_ux]
set keepout $::env(EVB_EAST_KEEPOUT)
set keepout_lx [expr {$base_ux - $keepout}]
set narrow_ux [expr {$base_ux - $::env(EVB_NARROW_STRIP)}]
set tolerance 0.01
puts "checking against the base east edge at [format %.2f $base_ux] um"

# Utilization within its band
set free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set free [expr {$free - [box_area [list [plan_box [$inst getBBox]]]]}]
    }
}
set utilization [expr {100.0 * [plan_area [counted_cells]] / $free}]
check [expr {$utilization >= $::env(EVB_UTILIZATION_LOW) && $utilization <= $::env(EVB_UTILIZATION_HIGH)}] \
    [format "utilization %.2f%% within %s%% to %s%%" $utilization $::env(EVB_UTILIZATION_LOW) $::env(EVB_UTILIZATION_HIGH)]

# Memories where the plan puts them, in orientations that keep met4 vertical
set pitch $::env(EVB_MACRO_TOP_PITCH)
set offset $::env(EVB_MACRO_TOP_OFFSET)
dict for {index place} [dict get $plan macros] {
    lassign $place x y orient
    if {[catch {plan_macro $index} inst]} {
        check 0 "page memory $index present"
        continue
    }
    lassign [plan_box [$inst getBBox]] lx ly ux uy
    set name [plan_name $inst]
    check [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], planned $orient"
    check [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name keeps met4 vertical"
    check [expr {abs($lx - $x) < $tolerance && abs($ly - $y) < $tolerance}] [format "%s at (%.2f, %.2f), planned (%.2f, %.2f)" $name $lx $ly $x $y]
    set row [expr {$index % 2 ? "south" : "north"}]
    set middle [expr {($core_ly + $core_uy) / 2}]
    check [expr {$row eq "north" ? $ly > $middle : $uy < $middle}] "$name in the $row row"
    check [expr {$ux <= $keepout_lx + $tolerance}] [format "%s %.2f um clear of the east edge (at least %s)" $name [expr {$base_ux - $ux}] $keepout]
    check [expr {$lx >= $core_lx - $tolerance && $ux <= $core_ux + $tolerance && $ly >= $core_ly - $tolerance && $uy <= $core_uy + $tolerance}] "$name inside the core"
    set steps [expr {($uy - $offset) / $pitch}]
    check [expr {abs($steps - round($steps)) * $pitch < $tolerance}] [format "%s top edge %.2f um is %s um above a multiple of %s um" $name $uy $offset $pitch]
}

# Read and write data ports of each memory facing the bands of the topology
puts "checking the topology [dict get $plan topology], read ports facing the [dict get $plan read_facing] bands"
foreach index {0 1 2 3 4 5 6 7} {
    if {[catch {plan_macro $index} inst]} {
        continue
    }
    set row [expr {$index % 2}]
    foreach {port bands} {dout1 read_bands din0 write_bands} {
        set band [lindex [dict get $plan $bands] $row]
        lassign [dict get $plan $band] band_lx band_ly band_ux band_uy
        set count 0
        set facing 0
        foreach iterm [$inst getITerms] {
            if {![string match "$port\\\[*" [[$iterm getMTerm] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set y [expr {$y / double($dbu)}]
            incr count
            if {$y >= $band_ly - 1.1 && $y <= $band_uy + 1.1} {
                incr facing
            }
        }
        check [expr {$count == 32 && $facing == $count}] "[plan_name $inst] $port pins facing the $band ($facing of $count)"
    }
}

# Clock pins of each memory open to free core, 3 um out from the edge they sit on
set memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend memory_boxes [plan_box [$inst getBBox]]
    }
}
foreach index {0 1 2 3 4 5 6 7} {
    if {[catch {plan_macro $index} inst]} {
        continue
    }
    lassign [plan_box [$inst getBBox]] lx ly ux uy
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            check 0 "[plan_name $inst] $pin present"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set edges [list [list [expr {$x - $lx}] [expr {$lx - 3}] $y west] [list [expr {$ux - $x}] [expr {$ux + 3}] $y east] \
                       [list [expr {$y - $ly}] $x [expr {$ly - 3}] south] [list [expr {$uy - $y}] $x [expr {$uy + 3}] north]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance out_x out_y edge
        set open [expr {$out_x > $core_lx && $out_x < $core_ux && $out_y > $core_ly && $out_y < $core_uy}]
        foreach box $memory_boxes {
            lassign $box blx bly bux buy
            if {$out_x > $blx && $out_x < $bux && $out_y > $bly && $out_y < $buy} {
                set open 0
            }
        }
        check $open [format "%s %s on its %s edge at (%.2f, %.2f) open to free core" [plan_name $inst] $pin $edge $x $y]
    }
}

# Pins on their sides
proc pin_side {bterm} {
    global die_lx die_ly die_ux die_uy
    set box [plan_box [$bterm getBBox]]
    lassign $box lx ly ux uy
    if {abs($uy - $die_uy) < 0.01} { return north }
    if {abs($ly - $die_ly) < 0.01} { return south }
    if {abs($lx - $die_lx) < 0.01} { return west }
    if {abs($ux - $die_ux) < 0.01} { return east }
    return inside
}
set sides {
    north {cg_valid* cg_data* cg_ready*}
    west {frame_data* frame_valid frame_ready}
    south {clk rst_n bcr scan_en test_mode scan_in* scan_out*}
    east {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
}
set wrong {}
set layers_used {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    set side [pin_side $bterm]
    incr count
    if {$want eq "" || $side ne $want} {
        lappend wrong "$name ($side, not $want)"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers_used [[$box getTechLayer] getName]
        }
    }
    lassign [plan_box [$bterm getBBox]] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    set position($name) [list $x $y]
}
check [expr {[llength $wrong] == 0}] "$count pins on their sides[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
set layers_used [lsort -unique $layers_used]
check [expr {[llength [lsearch -all -inline -not -regexp $layers_used "^($::env(EVB_PIN_LAYER_NS)|$::env(EVB_PIN_LAYER_EW))\$"]] == 0}] "pins on [join $layers_used {, }]"

# North pins by group, west to east, over their FIFO and clear of the east edge
set previous -1
set order_ok 1
set clear_ok 1
set above_ok 1
for {set g 0} {$g < 8} {incr g} {
    set names [list "cg_valid\[$g\]" "cg_ready\[$g\]"]
    for {set bit [expr {32 * $g}]} {$bit < 32 * $g + 32} {incr bit} {
        lappend names "cg_data\[$bit\]"
    }
    set xs [lmap name $names {lindex $position($name) 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low <= $previous} {
        set order_ok 0
    }
    set previous $high
    if {$high > $keepout_lx} {
        set clear_ok 0
    }
    set region [$block findRegion fifo$g]
    if {$region ne "NULL"} {
        lassign [plan_box [lindex [$region getBoundaries] 0]] flx fly fux fuy
        set center [expr {($low + $high) / 2}]
        if {$center < $flx || $center > $fux} {
            set above_ok 0
        }
    } else {
        set above_ok 0
    }
}
check $order_ok "north pins in group order, group 0 west"
check $clear_ok "north pins at least $keepout um from the east edge"
check $above_ok "each group's pins above its FIFO fence"

# Pins of the north, west and south sides inside the narrow outline
set outside {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[pin_side $bterm] in {north south} && [lindex $position($name) 0] > $narrow_ux - $tolerance} {
        lappend outside $name
    }
}
check [expr {[llength $outside] == 0}] "north and south pins inside the narrow outline[expr {[llength $outside] ? ": [lrange $outside 0 5]" : ""}]"

# West pins in the middle band, the clock under the center column
lassign [dict get $plan middle_band] band_lx band_ly band_ux band_uy
set west_ok 1
foreach name [array names position frame_*] {
    set y [lindex $position($name) 1]
    if {$y < $band_ly || $y > $band_uy} {
        set west_ok 0
    }
}
check $west_ok "link block pins in the middle band"
lassign [dict get $plan column] column_lx column_ly column_ux column_uy
set clock_x [lindex $position(clk) 0]
check [expr {$clock_x > $column_lx && $clock_x < $column_ux}] [format "clk at x %.2f under the center column" $clock_x]

# Routing layers of the flow, and of the grid
check [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met5"}] \
    "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), met1 to met5 planned"
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) >= 10 * $dbu} {
                lappend grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
check [expr {$grid_layers eq {met1 met4 met5}}] "power grid rails and straps on [join $grid_layers {, }] (met1, met4, met5 planned)"

# Fences of the plan
foreach name {fifo0 fifo1 fifo2 fifo3 fifo4 fifo5 fifo6 fifo7 output apb} {
    check [expr {[$block findRegion $name] ne "NULL"}] "fence $name present"
}
set apb [$block findRegion apb]
if {$apb ne "NULL"} {
    set inside 1
    foreach box [$apb getBoundaries] {
        lassign [plan_box $box] lx ly ux uy
        if {$lx < $core_ux - $keepout - $tolerance} {
            set inside 0
        }
    }
    check $inside "APB fence within $keepout um of the east edge"
}

# Timing-critical logic clear of the east edge
set critical {g_group u_arbiter u_alloc u_join u_sequencer u_compressor g_page}
set near {}
foreach inst [$block getInsts] {
    set name [plan_name $inst]
    if {[regsub {\[.*} [lindex [split $name .] 0] ""] ni $critical} {
        continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    lassign [plan_box [$inst getBBox]] lx ly ux uy
    if {$ux > $keepout_lx} {
        lappend near $name
    }
}
check [expr {[llength $near] == 0}] "no core logic within $keepout um of the east edge ([llength $near] cells[expr {[llength $near] ? ", e.g. [lindex $near 0]" : ""}])"

# Scan chains: trace each from its input through SCD and Q to its output gate
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {__s(df|edf)} [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
check [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops"
set tie [$block findNet scan_tie_lo]
if {$tie ne "NULL"} {
    check [expr {[llength [$tie getITerms]] - 1 == [llength $scan_flops]}] "scan not stitched yet: every shift input tied"
} else {
    # Buffers and inverters that repair may add, by their kind of cell
    proc repeater_kind {master} {
        if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
            return buffer
        }
        if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
            return inverter
        }
        return ""
    }
    proc follow {net} {
        # Loads of a net, through buffers and inverters the repair may have added
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[repeater_kind $master] ne ""} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend loads {*}[follow $out]
                }
            } else {
                lappend loads $iterm
            }
        }
        return $loads
    }
    # Whether a net reaches a port through buffers and pairs of inverters
    proc reaches_port {net port} {
        set inversions 0
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
                return [expr {$inversions % 2 == 0}]
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set kind [repeater_kind $master]
                if {![$iterm isOutputSignal] && $kind ne ""} {
                    set next [[[$iterm getInst] getFirstOutput] getNet]
                    if {$kind eq "inverter"} {
                        incr inversions
                    }
                }
            }
            set net $next
        }
        return 0
    }
    # Nets of the scan enable's buffer tree, with their count of inversions
    set scan_en [[$block findBTerm scan_en] getNet]
    set queue [list [list $scan_en 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        set scan_en_net([$net getId]) $parity
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set kind [repeater_kind $master]
            if {[$iterm isOutputSignal] || $kind eq ""} {
                continue
            }
            set out [[[$iterm getInst] getFirstOutput] getNet]
            if {$out ne "NULL" && ![info exists scan_en_net([$out getId])]} {
                lappend queue [list $out [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
            }
        }
    }
    set chains 0
    set stitched 0
    set problems {}
    for {set k 0} {$k < 64} {incr k} {
        set port [$block findBTerm "scan_in\[$k\]"]
        if {$port eq "NULL"} {
            break
        }
        set net [$port getNet]
        set domains {}
        set length 0
        set last ""
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [follow $net] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend domains [plan_clock_domain $inst]
                    incr length
                    set last $inst
                    set next [[$inst findITerm Q] getNet]
                    break
                }
                if {[regexp {__and2_} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm X] getNet] "scan_out\[$k\]"]} {
                    set enable [[$inst findITerm B] getNet]
                    if {[info exists scan_en_net([$enable getId])] && $scan_en_net([$enable getId]) == 0} {
                        incr chains
                    } else {
                        lappend problems "chain $k output gate not on scan_en"
                    }
                }
            }
            if {$length > [llength $scan_flops]} {
                lappend problems "chain $k loops"
                break
            }
            set net $next
        }
        incr stitched $length
        set domains [lsort -unique $domains]
        if {[llength $domains] != 1} {
            lappend problems "chain $k spans clocks $domains"
        }
        if {$last ne "" && [string match $::env(EVB_SCAN_NO_END) [$last getName]]} {
            lappend problems "chain $k ends on [plan_name $last]"
        }
        puts [format "scan chain %d: %5d flops, clock %s" $k $length [join $domains ,]]
    }
    check [expr {$chains == $::env(EVB_SCAN_CHAINS)}] "$chains scan chains end on their gated output ($::env(EVB_SCAN_CHAINS) planned)"
    check [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops on a chain"
    check [expr {[llength $problems] == 0}] "chains within one clock and off synchronizer first stages[expr {[llength $problems] ? ": $problems" : ""}]"
}

# The scan enable is buffered once the repair has run
if {[info exists ::env(LAYOUT_STAGE)] && $::env(LAYOUT_STAGE) eq "detail"} {
    set widest 0
    foreach id [array names scan_en_net] {
        set widest [expr {max($widest, [llength [[odb::dbNet_getNet $block $id] getITerms]])}]
    }
    check [expr {$widest <= $::env(EVB_SCAN_EN_FANOUT)}] "scan_en buffer tree, widest net $widest pins (at most $::env(EVB_SCAN_EN_FANOUT))"
}
check_end check_floorplan
