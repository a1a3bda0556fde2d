# Event builder, scan shift mode

source /opt/signoff/sdc.tcl
set constraints [file dirname [file normalize [info script]]]

# Core clock, 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]

# APB clock, 25 MHz from the tester
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode selects the scan path and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts. Through the bypass
# they would otherwise reach every register within one 12.5 ns crossing bound.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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

# Scan ports, from the tester
set scan_budget 10.0

source $constraints/evb_ports.sdc

# Crossings between clk and pclk go through synchronizers or carry data held while
# a synchronized handshake settles. Bound their wires to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The same bound from the APB side, for configuration and the counter snapshot.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The tester clocks are asynchronous, so no hold relation exists from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk launches into clk without a hold relation for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
