# Scan chain stitching by location

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set library sky130_fd_sc_hd
set chain_count $::env(EVB_SCAN_CHAINS)
set strip [expr {round($::env(EVB_SCAN_STRIP) * $dbu)}]

# Place the cells first when the pins were fixed before this step
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    puts "scan stitch: placing $unplaced cells for the chain order"
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${library}__s(df|edf)" [[$inst getMaster] getName]]} {
        continue
    }
    set domain [plan_clock_domain $inst]
    if {$domain eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $domain $inst
}

# Share the chains out by flop count, at least one per domain
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {domain flops} $domains {
    set share [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
    dict set shares $domain $share
    incr given $share
}
set largest ""
set most 0
dict for {domain flops} $domains {
    if {[llength $flops] > $most} {
        set most [llength $flops]
        set largest $domain
    }
}
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $given}]

# Cut each domain into slices west to east, each walked in strips
proc flop_x {inst} {
    lassign [$inst getLocation] x y
    return $x
}
set chains {}
dict for {domain flops} $domains {
    set share [dict get $shares $domain]
    set sorted [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
    set size [expr {int(ceil(double([llength $sorted]) / $share))}]
    for {set part 0} {$part < $share} {incr part} {
        set slice [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set keyed {}
        foreach inst $slice {
            lassign [$inst getLocation] x y
            set column [expr {$x / $strip}]
            set order [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $order $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
        set center [expr {([flop_x [lindex $ordered 0]] + [flop_x [lindex $ordered end]]) / 2}]
        lappend chains [list $center $domain $ordered]
    }
}
set chains [lsort -integer -index 0 $chains]

# Keep synchronizer first stages off the chain ends
set pattern $::env(EVB_SCAN_NO_END)
set fixed {}
foreach chain $chains {
    lassign $chain center domain ordered
    set last [expr {[llength $ordered] - 1}]
    if {[string match $pattern [[lindex $ordered $last] getName]]} {
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
            if {![string match $pattern [[lindex $ordered $i] getName]]} {
                set end [lindex $ordered $last]
                lset ordered $last [lindex $ordered $i]
                lset ordered $i $end
                break
            }
        }
    }
    lappend fixed [list $center $domain $ordered]
}
set chains $fixed

# Order the scan ports west to east
proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [[$bterm getBBox] xMin]
}
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend ports [list [port_x "scan_in\[$k\]"] $k]
}
set ports [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]

# Net on an output pin, made if missing
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain and gate its output with scan_en
set scan_en [[$block findBTerm scan_en] getNet]
set and_master [$db findMaster ${library}__and2_1]
set buffer_master [$db findMaster ${library}__buf_4]
set tie_net [$block findNet scan_tie_lo]
foreach chain $chains k $ports {
    lassign $chain center domain ordered
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }
    foreach inst $ordered {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net [$inst findITerm Q] "scan_chain${k}_[llength $ordered]_[$inst getId]"]
    }

    # Replace the constant driver of the scan output
    set port [$block findBTerm "scan_out\[$k\]"]
    set scan_out [$port getNet]
    set drivers {}
    set loads 0
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$scan_out getBTerms]] > 1} {
        $port disconnect
        set scan_out [odb::dbNet_create $block "scan_out_gated_$k"]
        $port connect $scan_out
    } else {
        foreach iterm $drivers {
            set driver [$iterm getInst]
            $iterm disconnect
            set input "NULL"
            set used 0
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set input [$pin getNet]
                } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
            if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
                odb::dbNet_destroy $input
            }
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$k"]
    set gated [odb::dbNet_create $block "scan_out_and_$k"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en
    [$gate findITerm X] connect $gated
    $gate setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
    $gate setPlacementStatus PLACED

    # Drive the port through a buffer of its own, as every port has one
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $scan_out
    $buffer setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    puts [format "scan chain %d: %-6s %5d flops, scan_in\[%d\] to scan_out\[%d\]" $k $domain [llength $ordered] $k $k]
}

# Remove the shift data tie
if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] > 1} {
        error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] flops left on the shift data tie"
    }
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}

# Connect the supplies of the new gates
global_connect
