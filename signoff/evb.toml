include = "signoff/evb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/evb.v"
def = "build/layout/base/results/sky130hd/evb/base/6_final.def"
gds = "build/layout/base/results/sky130hd/evb/base/evb.gds"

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

# Scan ports get a budget in func mode too, where scan_in is not read and
# scan_out is held at 0, so that every input and output stays constrained
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"


# Registers are word-aligned and at most 13 bits wide, so the low address bits
# and the upper write data bits are never read
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB register map is word-aligned and its widest writable field (TRUNC_LIMIT) is 13 bits"

# Clock-domain crossings between clk and pclk. Requests and acknowledges toggle,
# and the configuration, counter selection and snapshot buses are held stable
# from before their request until after the acknowledge, so each passes a
# two-flop synchronizer and is read only once the handshake has settled.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_ack", "u_apb_regs.cfg_lost", "u_apb_regs.cfg_request", "u_apb_regs.core_loaded", "u_apb_regs.lost_ack", "u_apb_regs.hold_enable", "u_apb_regs.hold_limit", "u_apb_regs.read_ack", "u_apb_regs.read_request", "u_apb_regs.read_select", "u_apb_regs.snapshot"]
reason = "toggle handshakes, the lost-configuration level and its acknowledge, and the buses the handshakes hold stable, each through a two-flop synchronizer"

# Reset inputs assert asynchronously and release through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset pin, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "APB reset pin, released through the APB reset synchronizer"

# Supply feed points at the met5 strap ends on the west and east edges,
# as make pdn-sources writes them from the placed layout
# Power grid feed points: met5 strap ends on the west and east edges of 3_place.def
# Written by scripts/pdn_sources.tcl (make pdn-sources)
[power]
sources.VDD = [
    ["met5", 0.800, 1316.480],
    ["met5", 4119.520, 1316.480],
    ["met5", 0.800, 1289.280],
    ["met5", 4119.520, 1289.280],
    ["met5", 0.800, 1262.080],
    ["met5", 4119.520, 1262.080],
    ["met5", 0.800, 1234.880],
    ["met5", 4119.520, 1234.880],
    ["met5", 0.800, 1207.680],
    ["met5", 4119.520, 1207.680],
    ["met5", 0.800, 1180.480],
    ["met5", 4119.520, 1180.480],
    ["met5", 0.800, 1153.280],
    ["met5", 4119.520, 1153.280],
    ["met5", 0.800, 1126.080],
    ["met5", 4119.520, 1126.080],
    ["met5", 0.800, 1098.880],
    ["met5", 4119.520, 1098.880],
    ["met5", 0.800, 1071.680],
    ["met5", 4119.520, 1071.680],
    ["met5", 0.800, 1044.480],
    ["met5", 4119.520, 1044.480],
    ["met5", 0.800, 1017.280],
    ["met5", 4119.520, 1017.280],
    ["met5", 0.800, 990.080],
    ["met5", 4119.520, 990.080],
    ["met5", 0.800, 962.880],
    ["met5", 4119.520, 962.880],
    ["met5", 0.800, 935.680],
    ["met5", 4119.520, 935.680],
    ["met5", 0.800, 908.480],
    ["met5", 4119.520, 908.480],
    ["met5", 0.800, 881.280],
    ["met5", 4119.520, 881.280],
    ["met5", 0.800, 854.080],
    ["met5", 4119.520, 854.080],
    ["met5", 0.800, 826.880],
    ["met5", 4119.520, 826.880],
    ["met5", 0.800, 799.680],
    ["met5", 4119.520, 799.680],
    ["met5", 0.800, 772.480],
    ["met5", 4119.520, 772.480],
    ["met5", 0.800, 745.280],
    ["met5", 4119.520, 745.280],
    ["met5", 0.800, 718.080],
    ["met5", 4119.520, 718.080],
    ["met5", 0.800, 690.880],
    ["met5", 4119.520, 690.880],
    ["met5", 0.800, 663.680],
    ["met5", 4119.520, 663.680],
    ["met5", 0.800, 636.480],
    ["met5", 4119.520, 636.480],
    ["met5", 0.800, 609.280],
    ["met5", 4119.520, 609.280],
    ["met5", 0.800, 582.080],
    ["met5", 4119.520, 582.080],
    ["met5", 0.800, 554.880],
    ["met5", 4119.520, 554.880],
    ["met5", 0.800, 527.680],
    ["met5", 4119.520, 527.680],
    ["met5", 0.800, 500.480],
    ["met5", 4119.520, 500.480],
    ["met5", 0.800, 473.280],
    ["met5", 4119.520, 473.280],
    ["met5", 0.800, 446.080],
    ["met5", 4119.520, 446.080],
    ["met5", 0.800, 418.880],
    ["met5", 4119.520, 418.880],
    ["met5", 0.800, 391.680],
    ["met5", 4119.520, 391.680],
    ["met5", 0.800, 364.480],
    ["met5", 4119.520, 364.480],
    ["met5", 0.800, 337.280],
    ["met5", 4119.520, 337.280],
    ["met5", 0.800, 310.080],
    ["met5", 4119.520, 310.080],
    ["met5", 0.800, 282.880],
    ["met5", 4119.520, 282.880],
    ["met5", 0.800, 255.680],
    ["met5", 4119.520, 255.680],
    ["met5", 0.800, 228.480],
    ["met5", 4119.520, 228.480],
    ["met5", 0.800, 201.280],
    ["met5", 4119.520, 201.280],
    ["met5", 0.800, 174.080],
    ["met5", 4119.520, 174.080],
    ["met5", 0.800, 146.880],
    ["met5", 4119.520, 146.880],
    ["met5", 0.800, 119.680],
    ["met5", 4119.520, 119.680],
    ["met5", 0.800, 92.480],
    ["met5", 4119.520, 92.480],
    ["met5", 0.800, 65.280],
    ["met5", 4119.520, 65.280],
    ["met5", 0.800, 38.080],
    ["met5", 4119.520, 38.080],
]
sources.VSS = [
    ["met5", 0.800, 1302.880],
    ["met5", 4119.520, 1302.880],
    ["met5", 0.800, 1275.680],
    ["met5", 4119.520, 1275.680],
    ["met5", 0.800, 1248.480],
    ["met5", 4119.520, 1248.480],
    ["met5", 0.800, 1221.280],
    ["met5", 4119.520, 1221.280],
    ["met5", 0.800, 1194.080],
    ["met5", 4119.520, 1194.080],
    ["met5", 0.800, 1166.880],
    ["met5", 4119.520, 1166.880],
    ["met5", 0.800, 1139.680],
    ["met5", 4119.520, 1139.680],
    ["met5", 0.800, 1112.480],
    ["met5", 4119.520, 1112.480],
    ["met5", 0.800, 1085.280],
    ["met5", 4119.520, 1085.280],
    ["met5", 0.800, 1058.080],
    ["met5", 4119.520, 1058.080],
    ["met5", 0.800, 1030.880],
    ["met5", 4119.520, 1030.880],
    ["met5", 0.800, 1003.680],
    ["met5", 4119.520, 1003.680],
    ["met5", 0.800, 976.480],
    ["met5", 4119.520, 976.480],
    ["met5", 0.800, 949.280],
    ["met5", 4119.520, 949.280],
    ["met5", 0.800, 922.080],
    ["met5", 4119.520, 922.080],
    ["met5", 0.800, 894.880],
    ["met5", 4119.520, 894.880],
    ["met5", 0.800, 867.680],
    ["met5", 4119.520, 867.680],
    ["met5", 0.800, 840.480],
    ["met5", 4119.520, 840.480],
    ["met5", 0.800, 813.280],
    ["met5", 4119.520, 813.280],
    ["met5", 0.800, 786.080],
    ["met5", 4119.520, 786.080],
    ["met5", 0.800, 758.880],
    ["met5", 4119.520, 758.880],
    ["met5", 0.800, 731.680],
    ["met5", 4119.520, 731.680],
    ["met5", 0.800, 704.480],
    ["met5", 4119.520, 704.480],
    ["met5", 0.800, 677.280],
    ["met5", 4119.520, 677.280],
    ["met5", 0.800, 650.080],
    ["met5", 4119.520, 650.080],
    ["met5", 0.800, 622.880],
    ["met5", 4119.520, 622.880],
    ["met5", 0.800, 595.680],
    ["met5", 4119.520, 595.680],
    ["met5", 0.800, 568.480],
    ["met5", 4119.520, 568.480],
    ["met5", 0.800, 541.280],
    ["met5", 4119.520, 541.280],
    ["met5", 0.800, 514.080],
    ["met5", 4119.520, 514.080],
    ["met5", 0.800, 486.880],
    ["met5", 4119.520, 486.880],
    ["met5", 0.800, 459.680],
    ["met5", 4119.520, 459.680],
    ["met5", 0.800, 432.480],
    ["met5", 4119.520, 432.480],
    ["met5", 0.800, 405.280],
    ["met5", 4119.520, 405.280],
    ["met5", 0.800, 378.080],
    ["met5", 4119.520, 378.080],
    ["met5", 0.800, 350.880],
    ["met5", 4119.520, 350.880],
    ["met5", 0.800, 323.680],
    ["met5", 4119.520, 323.680],
    ["met5", 0.800, 296.480],
    ["met5", 4119.520, 296.480],
    ["met5", 0.800, 269.280],
    ["met5", 4119.520, 269.280],
    ["met5", 0.800, 242.080],
    ["met5", 4119.520, 242.080],
    ["met5", 0.800, 214.880],
    ["met5", 4119.520, 214.880],
    ["met5", 0.800, 187.680],
    ["met5", 4119.520, 187.680],
    ["met5", 0.800, 160.480],
    ["met5", 4119.520, 160.480],
    ["met5", 0.800, 133.280],
    ["met5", 4119.520, 133.280],
    ["met5", 0.800, 106.080],
    ["met5", 4119.520, 106.080],
    ["met5", 0.800, 78.880],
    ["met5", 4119.520, 78.880],
    ["met5", 0.800, 51.680],
    ["met5", 4119.520, 51.680],
    ["met5", 0.800, 24.480],
    ["met5", 4119.520, 24.480],
]

# Outline declared at RTL freeze: 42% of the core less the memories at about
# 3:1 for the 1.047 mm2 of routed cells of the first full pass, a core of
# 3.78 x 1.26 mm with the present margins (runs/signoff_base_2.rst)
[[goal]]
figure = "die_area_um2"
max = 4877000
