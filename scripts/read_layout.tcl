# Read a placed layout for the checks

# Settings of the flow and the layout to read
foreach name {LAYOUT_SETTINGS LAYOUT_DEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name not given or missing"
        exit 1
    }
}
source $::env(LAYOUT_SETTINGS)
source [file join [file dirname [info script]] .. flow plan.tcl]

# Read the views and the DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
if {[info exists ::layout_timing] && $::layout_timing} {
    foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
        read_liberty $lib
    }
}
read_def $::env(LAYOUT_DEF)
puts "layout: $::env(LAYOUT_DEF)"

# Print and count a check line
set ::check_failures 0
proc check {ok text} {
    if {$ok} {
        puts "PASS: $text"
    } else {
        puts "FAIL: $text"
        incr ::check_failures
    }
}

# End with the count of failed checks
proc check_end {name} {
    if {$::check_failures > 0} {
        puts "$name: $::check_failures check(s) FAILED"
        exit 1
    }
    puts "$name: all checks PASS"
    exit 0
}

# Standard cells that count towards utilization: all but fill and decap
proc counted_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
            continue
        }
        if {[regexp {__(fill|decap)_} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# Area of a box list in square microns
proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        set area [expr {$area + max(0.0, $ux - $lx) * max(0.0, $uy - $ly)}]
    }
    return $area
}
