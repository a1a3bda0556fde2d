# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(EVB_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(EVB_STAGE_SETUP)]} {
    source $::env(EVB_STAGE_SETUP)
}

# Leave scan_en free in the flow, so that shift paths get hold repair too.
# Sign-off holds it in each mode by case analysis. test_mode stays 0, since
# shift mode holds the resets that its reset bypass would open.
unset_case_analysis [get_ports scan_en]

# Freed, scan_en opens paths to the scan outputs that only shift mode at
# 25 MHz times for setup. Keep them out of setup repair at the functional period.
set_false_path -setup -to [get_ports scan_out*]

# Registers and memory pins that a clock pin feeds, through the buffers and
# gates that pass the clock on
proc clock_balance_sinks {pin} {
    set sinks {}
    set outputs {}
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            lappend outputs $output
        }
    }
    if {[llength $outputs] == 0} {
        return [list $pin]
    }
    foreach output $outputs {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
            lappend sinks {*}[clock_balance_sinks $load]
        }
    }
    return $sinks
}

# Mean late arrival of the clock at the sinks below each tap and clock gate
proc clock_balance_arrivals {inputs} {
    set arrivals {}
    foreach input $inputs {
        set sum 0.0
        set sinks [clock_balance_sinks $input]
        foreach sink $sinks {
            set sum [expr {$sum + [get_property $sink arrival_max_rise]}]
        }
        lappend arrivals [expr {[llength $sinks] ? $sum / [llength $sinks] : 0.0}]
    }
    return $arrivals
}

# Even out the planned tree. The tree builder balances the leaves under each
# tap or clock gate alone, so delay buffers are put in front of those whose
# sinks the clock reaches early.
set balance_inputs {}
foreach net [get_nets -quiet {clk_spine_* clk_branch_*}] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![string match clock_branch_* [get_full_name [get_cells -of_objects $pin]]]} {
            lappend balance_inputs $pin
        }
    }
}
set delay_cell [expr {[info exists ::env(EVB_CLOCK_DELAY_CELL)] ? $::env(EVB_CLOCK_DELAY_CELL) : "sky130_fd_sc_hd__clkbuf_2"}]
set delay_step [expr {[info exists ::env(EVB_CLOCK_DELAY_STEP)] ? $::env(EVB_CLOCK_DELAY_STEP) : 0.3}]
set delay_share [expr {[info exists ::env(EVB_CLOCK_DELAY_SHARE)] ? $::env(EVB_CLOCK_DELAY_SHARE) : 0.9}]
set delay_count 0
set target ""
for {set round 0} {$round < 3 && [llength $balance_inputs] > 0} {incr round} {
    estimate_parasitics -placement
    set arrivals [clock_balance_arrivals $balance_inputs]
    set sorted [lsort -real $arrivals]
    if {$target eq ""} {
        set target [lindex $sorted [expr {int($delay_share * ([llength $sorted] - 1))}]]
    }
    puts [format "clock balance: round %d, %d taps and gates, mean arrivals %.3f to %.3f ns, target %.3f ns" \
        $round [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $target]

    # Fall short of the target in the first round, since a delay buffer also
    # slows the edge into the tap or gate behind it
    set rounding [expr {$round == 0 ? 0.25 : 0.5}]
    foreach input $balance_inputs arrival $arrivals {
        set count [expr {int(floor(($target - $arrival) / $delay_step + $rounding))}]
        if {$count <= 0} {
            continue
        }
        lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
        unset_dont_touch [get_cells -of_objects $input]
        for {set i 0} {$i < $count} {incr i} {
            set inst [insert_buffer -buffer_cell $delay_cell -load_pins [list $input] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clock_delay -net_name clk_delay]
            set_dont_touch [get_cells [get_full_name $inst]]
            incr delay_count
        }
        set_dont_touch [get_cells -of_objects $input]
    }
}
puts "clock balance: $delay_count delay buffers"

# Repair setup, then hold at the fast corner
estimate_parasitics -placement
repair_timing_helper

# Fit the fences to where the repair placed its cells. The repair gives a new
# buffer the fence of its driver and may place it outside, or place a buffer
# of other logic inside a fence, and legalization would move either across
# the block: FIFO buffers placed beside their loads in the column were pulled
# back up to 1.4 mm, and one path lost 4 ns of setup slack.
proc fence_at {groups x y} {
    foreach group $groups {
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return "NULL"
}
set fences {}
foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] ne "NULL"} {
        lappend fences $group
    }
}
set refenced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set fence [fence_at $fences [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$fence ne [$inst getGroup]} {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
        incr refenced
    }
}
puts "cts repair: $refenced cells moved to the fence they stand in"

# Legalize the repaired cells
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
