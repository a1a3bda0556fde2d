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

# Scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

