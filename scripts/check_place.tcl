# Placement gate: constraints, memories and supplies

set ::layout_timing 1
source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set dbu [plan_dbu]

# Read the constraints and keep what they say
if {![info exists ::env(LAYOUT_SDC_CHECK)] || ![file exists $::env(LAYOUT_SDC_CHECK)]} {
    check 0 "constraints file given"
    check_end check_place
}
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(LAYOUT_SDC_CHECK)} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
check [expr {!$read_error}] "constraints read: [expr {$read_error ? $message : $::env(LAYOUT_SDC_CHECK)}]"
set unmatched [regexp -all -line {not found|matches nothing|no objects|no matching} $read_log]
check [expr {$unmatched == 0}] "every constraint matches an object ($unmatched do not)"

# Look for unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
set unconstrained 0
regexp {([0-9]+) unconstrained endpoints?} $setup_log -> unconstrained
check [expr {$unconstrained == 0}] "no unconstrained endpoint ($unconstrained found)"
set unclocked 0
regexp {([0-9]+) register/latch pins? with no clock} $setup_log -> unclocked
regexp {([0-9]+) unclocked register/latch pins?} $setup_log -> unclocked
check [expr {$unclocked == 0}] "every register clocked ($unclocked without a clock)"

# Memories lie inside the die, on the grid, and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
check [expr {[llength $macros] == 8}] "eight page memories ([llength $macros] found)"
foreach inst $macros {
    set name [plan_name $inst]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    check [expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"}] "$name fixed ([$inst getPlacementStatus])"
    check [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
        "$name inside the die"
    check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
}
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} {
            continue
        }
        set ba [$a getBBox]
        set bb [$b getBBox]
        set apart [expr {[$ba xMax] <= [$bb xMin] || [$bb xMax] <= [$ba xMin] || [$ba yMax] <= [$bb yMin] || [$bb yMax] <= [$ba yMin]}]
        if {!$apart} {
            check 0 "[plan_name $a] and [plan_name $b] apart"
        }
    }
}

# Every supply pin on a supply net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$open < 5} {
                puts "  open supply pin [plan_name $inst]/[[$iterm getMTerm] getName]"
            }
            incr open
        }
    }
}
check [expr {$open == 0}] "every supply pin connected ($open open)"

# Each supply net reaches every cell through the grid. Before detailed
# placement the cells stand off their rows, so only the grid itself is traced.
set grid_options {}
if {[info exists ::env(LAYOUT_STAGE)] && $::env(LAYOUT_STAGE) eq "global"} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        check 0 "supply net $net present"
        continue
    }
    sta::redirect_string_begin
    set grid_error [catch {check_power_grid -net $net {*}$grid_options} grid_message]
    set grid_log [sta::redirect_string_end]
    puts -nonewline $grid_log
    set unconnected [regexp -all -nocase {unconnected|not connected|floating} $grid_log]
    check [expr {!$grid_error && $unconnected == 0}] \
        "power grid $net connected[expr {$grid_options ne "" ? " (grid only)" : ""}][expr {$grid_error ? ": $grid_message" : ""}]"
}
check_end check_place
