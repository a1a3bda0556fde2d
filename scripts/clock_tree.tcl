# Clock tree insertion delay and skew

# Inputs come from the environment: the layout, one corner's Liberty and
# parasitics, the constraints and the limits
foreach name {LAYOUT_DEF CLOCK_LIBS CLOCK_SPEF CLOCK_SDC CLOCK_CORNER CLOCK_INSERTION_MAX CLOCK_SKEW_MAX TECH_LEF CELL_LEF SRAM_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock_tree: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(LAYOUT_DEF) $::env(CLOCK_LIBS) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
    if {![file readable $path]} {
        puts "FAIL clock_tree: cannot read $path"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)

# Read the layout and one corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Collect the sinks: register clock pins and the page memories' clock pins.
# Clock gates pass the clock on and are not sinks.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set is_gate 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set is_gate 1
            }
        }
        if {!$is_gate} {
            lappend sinks $pin
        }
    }
    foreach cell [get_cells -quiet -filter "is_macro == 1" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin] && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
                lappend sinks $pin
            }
        }
    }
    return [lsort -unique $sinks]
}

# Late arrival of the rising clock edge at a pin, derates included
proc late_arrival {pin clock} {
    set text [sta::with_output_to_variable report [list report_arrival -digits 4 $pin]]
    set head "([get_name $clock] ^) r "
    set at [string first $head $report]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

# Count the clock buffers and inverters ahead of a sink
proc tree_depth {pin} {
    set depth 0
    set net [get_nets -of_objects $pin]
    while {$depth < 64} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            break
        }
        set cell [get_cells -of_objects [lindex $driver 0]]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] == 0} {
            break
        }
        incr depth
        set clock_input ""
        foreach input $inputs {
            if {[sta::is_clock $input]} {
                set clock_input $input
            }
        }
        if {$clock_input eq ""} {
            break
        }
        set net [get_nets -quiet -of_objects $clock_input]
        if {[llength $net] == 0} {
            break
        }
    }
    return $depth
}

# Clock cells ahead of a sink, from the port down, as their output pins
proc clock_path {pin} {
    set path {}
    set net [get_nets -of_objects $pin]
    while {[llength $path] < 64} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            break
        }
        set driver [lindex $driver 0]
        set path [linsert $path 0 $driver]
        set clock_input ""
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                set clock_input $input
            }
        }
        if {$clock_input eq ""} {
            break
        }
        set net [get_nets -quiet -of_objects $clock_input]
        if {[llength $net] == 0} {
            break
        }
    }
    return $path
}

set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [lindex [$clock waveform] 0]
    set arrivals {}
    set unbuffered 0
    set unread 0
    foreach pin [clock_sinks $clock] {
        set late [late_arrival $pin $clock]
        if {$late eq ""} {
            incr unread
            continue
        }
        lappend arrivals [list [expr {$late - $rise}] [get_full_name $pin]]
        if {[tree_depth $pin] < 2} {
            incr unbuffered
        }
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL clock_tree: $corner $name has no sink with an arrival"
        set failed 1
        continue
    }
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] nearest nearest_pin
    lassign [lindex $sorted end] farthest farthest_pin
    set skew [expr {$farthest - $nearest}]
    puts [format "clock %-5s corner %-14s sinks %5d  insertion %.3f ns  skew %.3f ns" \
        $name $corner [llength $arrivals] $farthest $skew]
    puts [format "  farthest %.3f ns  %s" $farthest $farthest_pin]
    puts [format "  nearest  %.3f ns  %s" $nearest $nearest_pin]

    # Split the farthest sink's insertion delay by stage: each segment runs
    # from one clock cell's output to the next, wire included
    set previous 0.0
    foreach stage [concat [clock_path [get_pins $farthest_pin]] [list [get_pins $farthest_pin]]] {
        set late [late_arrival $stage $clock]
        if {$late eq ""} {
            puts "FAIL clock_tree: $corner $name no arrival at [get_full_name $stage]"
            set failed 1
            break
        }
        set late [expr {$late - $rise}]
        set cell [get_cells -of_objects $stage]
        puts [format "  segment %6.3f ns to %6.3f ns  %-28s %s" [expr {$late - $previous}] $late \
            [get_property $cell ref_name] [get_full_name $stage]]
        set previous $late
    }
    if {$unread > 0} {
        puts "FAIL clock_tree: $corner $name has $unread sinks without an arrival"
        set failed 1
    }
    if {$unbuffered > 0} {
        puts "FAIL clock_tree: $corner $name has $unbuffered sinks with fewer than two tree stages"
        set failed 1
    }
    if {$farthest > $::env(CLOCK_INSERTION_MAX)} {
        puts [format "FAIL clock_tree: %s %s insertion %.3f ns over %.3f ns" $corner $name $farthest $::env(CLOCK_INSERTION_MAX)]
        set failed 1
    }
    if {$skew > $::env(CLOCK_SKEW_MAX)} {
        puts [format "FAIL clock_tree: %s %s skew %.3f ns over %.3f ns" $corner $name $skew $::env(CLOCK_SKEW_MAX)]
        set failed 1
    }
}

if {$failed} {
    puts "FAIL clock_tree $corner"
    exit 1
}
puts "PASS clock_tree $corner"
