include = "signoff/evb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/evb.v"
def = "build/layout/base/results/sky130hd/evb/base/6_final.def"
gds = "build/layout/base/results/sky130hd/evb/base/6_final.gds"

# Functional mode, and scan shift at 25 MHz with every clock gate open
[[mode]]
name = "func"
sdc = ["constraints/evb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_shift.sdc"]

# The layout reads a copy of the memory abstract with antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The memories' 0.04 ns transition limit on address and mask pins is met by no
# cell. The constraints hold these pins, with every other net, to 0.5 ns.
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the page memory view limits its address and mask pins to 0.04 ns, which no sky130_fd_sc_hd driver meets; the SDC bounds them at 0.5 ns"

# Scan ports keep their shift budget in func mode, where scan_in is not read
# and scan_out is held at 0, so that every input and output stays constrained
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

