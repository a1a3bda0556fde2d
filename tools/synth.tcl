# Synthesis of the event builder

# Take the file list, the output folder, the page memory view and the thread count
lassign $argv file_list out_dir sram_lib threads
if {$threads eq ""} {
    error "usage, from the repository root: gatesyn tools/synth.tcl FILE_LIST OUT_DIR SRAM_LIB THREADS"
}
set top evb
set_thread_count $threads
file mkdir $out_dir

# Read the slow corner first for its units, the page memory last
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib
read_liberty $sram_lib

# Bar the platform's special cells
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
}

# Leave delay cells to hold repair and clock gates to the RTL
set_dont_use {
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlclkp_*
}

# Leave scan flops to scan insertion. Enable flops are barred too, because
# their scan twins (sedfxtp) add about twice the delay of a plain scan flop.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# Read the technology and cell views for wire estimates
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Keep every register under its RTL name and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# Read the sources named in the file list, relative to the root or to the list
set channel [open $file_list]
set sources {}
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(#|//).*} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {![file exists $line] && [file exists [file join [file dirname $file_list] $line]]} {
        set line [file join [file dirname $file_list] $line]
    }
    lappend sources $line
}
close $channel
puts "synthesis: [llength $sources] sources from $file_list"
# Size the input FIFOs when a sweep asks for it, else take the RTL's default
set parameters {}
if {[info exists ::env(EVB_FIFO_DEPTH)] && $::env(EVB_FIFO_DEPTH) ne ""} {
    lappend parameters -parameter FIFO_DEPTH=$::env(EVB_FIFO_DEPTH)
    puts "synthesis: FIFO_DEPTH $::env(EVB_FIFO_DEPTH)"
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/evb_func.sdc

# Keep the clock gates that the RTL places, also those held open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Aim 5% beyond the constraints' late derate, to leave placement room on the
# allocation loop, which has to close in one cycle.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist $out_dir/$top.v

# Count cells, flops, buffers and area
set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0]
set areas [dict create logic 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas logic [expr {[dict get $areas logic] + $area}]
    if {[regexp {__(df|sdf|edf|sedf)} $master]} {
        dict incr counts flops
    } elseif {[regexp {__s?dlclkp} $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {__dl} $master]} {
        dict incr counts latches
    } elseif {[regexp {__conb} $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
}
set channel [open $out_dir/counts.txt w]
puts $channel [format "%-22s %12s" figure value]
foreach name {cells flops latches clock_gates buffers inverters ties macros} {
    puts $channel [format "%-22s %12d" $name [dict get $counts $name]]
}
set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
puts $channel [format "%-22s %12d" cells_less_buffers_ties $logic_cells]
puts $channel [format "%-22s %12.1f" logic_area_um2 [dict get $areas logic]]
puts $channel [format "%-22s %12.1f" macro_area_um2 [dict get $areas macros]]
close $channel

# Write each mode's constraints as one file for the flow
proc inline_sdc {from to} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    set folder [file dirname $from]
    set lines {}
    lappend lines "# Written by synthesis from $from, with the files it sources inlined"
    foreach line [split $text \n] {
        if {[regexp {^source \$constraints/(\S+)$} $line -> name]} {
            set channel [open $folder/$name]
            lappend lines "# From $folder/$name" [string trimright [read $channel] \n]
            close $channel
        } else {
            lappend lines $line
        }
    }
    set channel [open $to w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}
inline_sdc constraints/evb_func.sdc $out_dir/$top.sdc
inline_sdc constraints/evb_shift.sdc $out_dir/${top}_shift.sdc
puts "synthesis: wrote $out_dir/$top.v, $out_dir/$top.sdc and $out_dir/counts.txt"
