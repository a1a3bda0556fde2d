# Event builder layout settings

export DESIGN_NAME = evb
export DESIGN_NICKNAME = evb
export PLATFORM = sky130hd
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Functional constraints, which the stock flow wants named; the flow itself
# reads the netlist and constraints that synthesis wrote
export SDC_FILE ?= $(abspath constraints/evb_func.sdc)

# Page memories. The flow reads a copy of the Liberty view without the 0.04 ns
# pin transition limit, which no cell meets; the SDC bounds those nets instead.
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LIB_COPY ?= $(abspath build/lib/$(SRAM_NAME)_TT_1p8V_25C.lib)
export SRAM_LEF_COPY ?= $(abspath build/lib/$(SRAM_NAME).lef)
export ADDITIONAL_LEFS = $(SRAM_LEF_COPY)
export ADDITIONAL_LIBS = $(SRAM_LIB_COPY)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Outline. The smallest rung of the outline ladder whose placement routes
# globally with no overflow (u53, runs/outline_3.rst): 5.348 mm2 of die. The
# rung below it (5.276 mm2) missed by one track at the middle band's mouth east
# of the column, where the cluster's wires limit every smaller outline. The
# narrow outline is an ECO on the routed base (eco/), and the base keeps room
# for its strip at the east edge.
CORE_WIDTH = 4025.06
CORE_HEIGHT = 1300.16
MACRO_AREA = 2276307.8
NARROW_STRIP := $(shell awk 'BEGIN {strip = 0.1 * ($(CORE_WIDTH) * $(CORE_HEIGHT) - $(MACRO_AREA)) / $(CORE_HEIGHT); printf "%.2f", 0.46 * int(strip / 0.46 + 0.5)}')
CORE_MARGIN_X = 10.12
CORE_MARGIN_Y = 10.88
export DIE_AREA := 0 0 $(shell awk 'BEGIN {printf "%.2f %.2f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)}')
export CORE_AREA := $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell awk 'BEGIN {printf "%.2f %.2f", $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN_Y)}')
export EVB_NARROW_STRIP = $(NARROW_STRIP)

# Macro rows, bands and keep-out. The topology places the two rows of four
# around a center column (column) or as one block against the keep-out with
# the cluster's column at the west edge (west). The read ports face the outer
# bands (outer) or the middle band (middle); the write ports face the other way.
export EVB_TOPOLOGY = column
export EVB_READ_FACING = outer
export EVB_PAIR_GAP = 40
# Rows between the west core edge and the west pair, wide enough for taps, so
# that antenna diodes can stand beside the read pins of memories 0 and 1
export EVB_WEST_CHANNEL = 20
# The keep-out is at least 150 um, and 35 um wider than the strip, so that the
# narrow outline keeps a tapped channel east of the memories for their read address pins.
export EVB_EAST_KEEPOUT := $(shell awk 'BEGIN {keepout = $(NARROW_STRIP) + 35; printf "%.2f", (keepout > 150 ? keepout : 150)}')
export EVB_CENTER_COLUMN_MIN = 280
# The memory rows stand at the north and south core edges, and the middle band
# joins the column into one cross for the cluster. With bands of 200 and 190 um
# the cluster spilled along the north band, and its wires crossed the north row
# over the memories, where no track is free (runs/congestion_cause.rst,
# runs/topology_1.rst).
export EVB_BAND_NORTH = 110
export EVB_BAND_MIDDLE = 315
export EVB_MACRO_HALO = 4

# The memories are placed by hook. Without a zero halo the macro placer that
# runs after it blocks whole bands beside the memories.
export MACRO_PLACE_HALO = 0 0
export EVB_MACRO_TOP_PITCH = 6.9
export EVB_MACRO_TOP_OFFSET = 0.8

# Timing corners: setup is repaired at the slow corner and hold at the fast one.
# The page memories have a typical view only, which both corners read.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB_COPY)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB_COPY)

# Regions
export EVB_REGION_DENSITY = 0.50
export EVB_PORT_FENCE_DENSITY = 0.40
export EVB_FIFO_HEIGHT = 60
export EVB_FIFO_BAND_RESERVE = 30
export EVB_UNIT_NET_FANOUT = 16
export EVB_UNIT_GROW_PASSES = 6
export EVB_APB_MARGIN = 50
export EVB_HEADS_DROP = 60
# Keep the placer out of the north band for 50 um beside the column. Cluster
# logic spilled there on base layout 15 and took the tracks by which the FIFO
# nets of groups 4 to 7 enter the column, leaving 77 tracks of overflow at its
# north-east corner; 100 um pushed it back into the column's middle-band mouth
# (runs/signoff_base_11.rst).
export EVB_MOUTH_WIDTH = 50
export EVB_MOUTH_BANDS = north_band

# Pins
export EVB_PIN_LAYER_EW = met3
export EVB_PIN_LAYER_NS = met2
export IO_PLACER_H = $(EVB_PIN_LAYER_EW)
export IO_PLACER_V = $(EVB_PIN_LAYER_NS)
export EVB_NORTH_PIN_SPAN = 200
export EVB_SOUTH_PIN_PITCH = 10
export EVB_EAST_PIN_PITCH = 8.16

# Power grid. The met5 straps, fed at the west and east die edges, set the
# static drop. The met4 straps only carry each rail's current to the nearest
# met5 strap, so their pitch is four times the met5 pitch, which gives met2 to
# met4 back the tracks of their straps and via stacks (runs/grid_1.rst). The
# grid generator adds straps in the channels that the pitch misses.
export EVB_MET4_WIDTH = 1.6
export EVB_MET4_PITCH = 108.56
export EVB_MET4_OFFSET = 13.57
export EVB_MET5_WIDTH = 1.6
export EVB_MET5_PITCH = 27.2
export EVB_MET5_OFFSET = 13.6

# Utilization of standard cells over the core less the memories, at placement.
# This band only catches a core that is far off: the plan's 42% is a routed
# figure, which the 4,100 um core misses (31% routed, 21% at global placement
# before repair), and which signoff/pending lists.
export EVB_UTILIZATION_LOW = 20
export EVB_UTILIZATION_HIGH = 47
export EVB_DENSITY_MAX = 0.60
# The congestion check routes with the flow's rip-up rounds
export EVB_CONGESTION_ITERATIONS = 30
export EVB_CONGESTION_OVERFLOW_MAX = 0

# Scan
export EVB_SCAN_CHAINS = 8
export EVB_SCAN_STRIP = 100
export EVB_SCAN_NO_END = *stage1*
export EVB_SCAN_EN_FANOUT = 200

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(abspath $(FLOW_DIR)/scan_swap.tcl)
export IO_CONSTRAINTS = $(abspath $(FLOW_DIR)/pins.tcl)
export MACRO_PLACEMENT_TCL = $(abspath $(FLOW_DIR)/macros.tcl)
export POST_MACRO_PLACE_TCL = $(abspath $(FLOW_DIR)/regions.tcl)
export TAPCELL_TCL = $(abspath $(FLOW_DIR)/tapcell.tcl)
export PDN_TCL = $(abspath $(FLOW_DIR)/pdn.tcl)

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath $(FLOW_DIR)/scan_stitch.tcl)
export POST_GLOBAL_PLACE_TCL = $(abspath $(FLOW_DIR)/port_buffers.tcl)
export PLACE_DENSITY = 0.45

# Place by wire length and routability alone. With timing weights the placer
# drew the cluster's critical logic into the mouths of the bands at the center
# column's east edge, and global routing left twice the overflow there; the
# repair after detailed placement still meets the clock without them.
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(abspath $(FLOW_DIR)/place_repair.tcl)
export PRE_DETAIL_PLACE_TCL = $(abspath $(FLOW_DIR)/padding.tcl)
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree. A script builds the planned root, spine, branches and taps on
# clkbuf_16 and hands the tree builder only the leaves below each tap and
# clock gate. Timing is repaired after the port budgets are read again
# against the built tree.
export PRE_CTS_TCL = $(abspath $(FLOW_DIR)/clock_tree.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(abspath $(FLOW_DIR)/cts_repair.tcl)
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Leaf clusters sized for the 150 ps clock slew at the typical corner with the
# larger clock buffers
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 80

# Routing. Global routing must end without overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export DETAILED_ROUTE_END_ITERATION = 16
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(FLOW_DIR)/route_layers.tcl)
export POST_GLOBAL_ROUTE_TCL = $(abspath $(FLOW_DIR)/antenna.tcl)
export EVB_ANTENNA_MARGIN = 30
export EVB_ANTENNA_ITERATIONS = 5
# Rounds of the routed ECO on its own extraction after the round on sign-off's
export EVB_ECO_ROUNDS = 3
# Buffer that drives a memory pin alone where sign-off's antenna reading of the
# routed layout names it (flow/memory_pins.tcl)
export EVB_MEMORY_PIN_BUFFER = sky130_fd_sc_hd__buf_4

# Give the router the cell contacts under met1 pins, which the kit's abstracts
# leave out. Without them it placed li1-met1 vias 0.125 um beside the SET_B
# contact of sdfstp cells, and the two cuts merged into an mcon too long for ct.1_b.
# The same hook reads the deck's hole-area rules of met3 to met5.
export PRE_DETAIL_ROUTE_TCL = $(abspath $(FLOW_DIR)/detail_route.tcl)

# Fill and GDS
export USE_FILL = 1
