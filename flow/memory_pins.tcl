# Antenna misses at memory pins, from sign-off's antenna report
#
# The kit's memory abstract carries no antenna data, and the project's copy
# gives each input pin 0.06 um2 of gate area (flow/flow.mk). Sign-off's
# antenna reading and the router's differ at these pins: on the u53 outline
# the net into memory 5's write data pin din0[29] read 1,310 against 3,313 in
# the router's check, which counts the gates and the driver's diffusion below
# the metal 4, and 4,759 against 400 in sign-off's, which counted the pin's
# gate alone and no diffusion. Other nets of the same shape, with up to 620 um
# of metal 4 into such a pin, read the same in both (runs/outline_3.rst), so
# no rule of length says which net sign-off will count so. The routed ECO
# therefore reads sign-off's antenna report of the routed layout, as it reads
# its parasitics, and drives each memory pin that the report names from a
# buffer placed beside the pin: the long wire then ends on the buffer's
# input, which sign-off judges with its diffusion, and the pin's net is a stub.

# Pins that break a rule in the report, as {inst_name pin_name master}. Every
# line of the report must be read.
proc antenna_report_pins {report} {
    if {![file exists $report]} {
        error "memory pins: sign-off's antenna report $report is missing"
    }
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set pins {}
    set pin {}
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^Net: (\S+)$} $line]} {
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+) \((\S+)\)$} $line -> inst name master]} {
            set pin [list $inst $name $master]
        } elseif {[regexp {^\s+Layer: \S+$} $line]} {
        } elseif {[regexp {^\s+(Partial|Cumulative) area ratio:\s+[0-9.]+$} $line]} {
        } elseif {[regexp {^\s+Required ratio:\s+[0-9.]+ \([A-Za-z ]+\)\s*(\(VIOLATED\))?$} $line -> violated]} {
            if {$violated ne ""} {
                if {$pin eq {}} {
                    error "memory pins: a violation in $report stands under no pin"
                }
                if {[lsearch -exact $pins $pin] < 0} {
                    lappend pins $pin
                }
            }
        } else {
            error "memory pins: line of $report not read: $line"
        }
    }
    return $pins
}

# Put a buffer beside each memory input pin that the report names, to drive it
# alone. The buffer is placed at the pin and legalized with the repair's other
# cells; a named pin that is not a memory input stops the stage, since only
# the router's antenna repair stands for those.
proc memory_pin_buffers {report} {
    set block [ord::get_db_block]
    set added 0
    set named [antenna_report_pins $report]
    puts "memory pins: sign-off's antenna report names [llength $named] pins"
    foreach pin $named {
        lassign $pin inst_name pin_name master
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "memory pins: instance $inst_name of the antenna report is not in the layout"
        }
        set iterm [$inst findITerm $pin_name]
        if {![[$inst getMaster] isBlock] || $iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
            error "memory pins: $inst_name/$pin_name breaks an antenna rule in sign-off's reading and is not a memory input pin"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            error "memory pins: $inst_name/$pin_name is on a clock net or none, which the ECO does not buffer"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "memory pins: no position for $inst_name/$pin_name"
        }
        set buffer [insert_buffer -buffer_cell $::env(EVB_MEMORY_PIN_BUFFER) -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name memory_pin -net_name memory_pin]
        puts "memory pins: [get_full_name $buffer] drives $inst_name/$pin_name (net [$net getName] before)"
        incr added
    }
    puts "memory pins: $added buffers beside memory pins"
    return $added
}
