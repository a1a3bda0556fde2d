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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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

