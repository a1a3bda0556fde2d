# Port budgets of the event builder

# Drive inputs and load outputs as the neighbours do
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count budgets from the mean clock arrival at the registers
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Column groups, north
set column_inputs [get_ports {cg_valid[*] cg_data[*]}]
set_input_delay {*}$core_edge -max 4.4 $column_inputs
set_input_delay {*}$core_edge -min 0.0 $column_inputs
set_output_delay {*}$core_edge -max 4.4 [get_ports {cg_ready[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {cg_ready[*]}]

# Link block, west
set_input_delay {*}$core_edge -max 5.0 [get_ports frame_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports frame_ready]
set_output_delay {*}$core_edge -max 5.0 [get_ports {frame_data[*] frame_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {frame_data[*] frame_valid}]

# Chip control, south
set_input_delay {*}$core_edge -max 6.2 [get_ports bcr]
set_input_delay {*}$core_edge -min 0.0 [get_ports bcr]
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]

# rst_n asserts at any time and is released through the core reset synchronizer.
# Bound its wire like a crossing.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]

# Its release is synchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Find the clock of the scan chain behind a port, through buffers and gates
proc chain_clock {port} {
    set inward [expr {[get_property $port direction] eq "input"}]
    set toward [expr {$inward ? "direction == input" : "direction == output"}]
    set onward [expr {$inward ? "direction == output" : "direction == input"}]
    set nets [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter $toward] {
            set cell [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
                foreach clock [get_property $clock_pin clocks] {
                    return [get_name $clock]
                }
            }
            # An output left open, such as that of an antenna load buffer, leads nowhere
            foreach other [get_pins -quiet -of_objects $cell -filter $onward] {
                foreach net [get_nets -quiet -of_objects $other] {
                    if {$net ni {NULL {}}} {
                        lappend next $net
                    }
                }
            }
        }
        set nets $next
    }
    return clk
}

# Scan chains, south, with the mode's scan budget. Each chain lies in one
# clock domain and is timed against that clock. A chain that is not stitched
# yet is timed against clk.
set edges [dict create clk $core_edge pclk $apb_edge]
foreach port [get_ports {scan_in[*]}] {
    set edge [dict get $edges [chain_clock $port]]
    set_input_delay {*}$edge -max $scan_budget $port
    set_input_delay {*}$edge -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
    set edge [dict get $edges [chain_clock $port]]
    set_output_delay {*}$edge -max $scan_budget $port
    set_output_delay {*}$edge -min 0.0 $port
}

# APB, east
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 20.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 20.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs
set_input_delay {*}$apb_edge 0.0 [get_ports presetn]

# presetn asserts at any time and is released through the APB reset synchronizer.
# Bound its wire like a crossing.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports presetn]

# Its release is synchronized, so it has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]
