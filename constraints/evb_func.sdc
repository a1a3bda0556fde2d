# Event builder, functional mode

source /opt/signoff/sdc.tcl
set constraints [file dirname [file normalize [info script]]]

# Core clock, 80 MHz
create_clock -name clk -period 12.5 [get_ports clk]

# APB clock, 20 MHz
create_clock -name pclk -period 50.0 [get_ports pclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds scan shift off and clock gates under their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode releases resets through the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The page memories have a typical view only, so their delays get twice the margin.
set page_memory [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $page_memory
set_timing_derate -late -cell_delay 1.10 $page_memory

# The page memories' own 0.04 ns limit on address and mask pins is met by no cell.
# Hold every net, those pins included, to the memory view's default of 0.5 ns.
set_max_transition 0.5 [current_design]

# Scan ports are not read in functional mode, where the scan outputs are held
# at 0. They keep a budget so that every port stays constrained, sized for a
# chain's first register anywhere in the core.
set scan_budget 5.0

source $constraints/evb_ports.sdc

# Crossings between clk and pclk go through synchronizers or carry data held while
# a synchronized handshake settles. Bound their wires to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The same bound from the APB side, for configuration and the counter snapshot.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk launches into clk without a hold relation for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
