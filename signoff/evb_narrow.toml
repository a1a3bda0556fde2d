# Narrow outline: the strip cut from the routed base database by the ECO
# (make narrow), fed at the ends of its own met5 straps
include = ["signoff/evb.limits.toml", "signoff/power_narrow.toml"]
design = "design.json"

[files]
synth = "build/synth/evb.v"
def = "build/eco/narrow/6_final.def"
gds = "build/eco/narrow/evb.gds"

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

# The ECO keeps the base layout's logic and every north, west and south pin.
# The east pins move west with the edge.
[frozen]
start = "build/layout/base/results/sky130hd/evb/eco/6_final.def"
keep = ["logic", "pins"]
except = ["pclk", "presetn", "psel", "penable", "pwrite", "pready", "pslverr", "paddr*", "pwdata*", "prdata*"]
reason = "the east pins move west with the east edge by the strip's width, in their order, at their y and on their layer"

# Narrow die: the smaller of the outline declared at RTL freeze less the strip
# of base layout 13, a tenth of the free area of its core (236.44 x 1311.04 um),
# and the base die less the strip (4,045.30 x 1,321.92 um less 227.24 um of
# width, 5,047,170 um2), so that the cut alone never meets it and the goal is
# never looser than it was for layout 13
[[goal]]
figure = "die_area_um2"
max = 4567018
