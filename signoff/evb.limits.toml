# merseburg-evb event builder: the specification's limits

kind = "block"
kit = "sky130hd"

# Planned size of about 35,000 cells, held as a ceiling of twice that
cells = 70000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 12.5

# Core clock, 80 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# APB clock, 20 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Column groups, north
[[timing.port]]
name = ["cg_valid*", "cg_data*", "cg_ready*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Bunch-counter reset from chip control, south
[[timing.port]]
name = ["bcr"]
modes = ["func", "shift"]
input_ns = [0.0, 6.2]

# Link block, west
[[timing.port]]
name = ["frame_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# APB, east
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan chains, south
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port: neighbour's driver and load
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# Eight 512x32 page memories
[[goal]]
figure = "macro_area_um2"
min = 2276000

# Two hits a cycle in, one frame word a cycle out
[[goal]]
figure = "bench_hits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# Last end-of-bunch marker in to first frame word out, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline declared at RTL freeze: 42% of the core less the memories at about 3:1
[[goal]]
figure = "die_area_um2"
max = 4877000
