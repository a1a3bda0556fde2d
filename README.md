# merseburg-evb

merseburg-evb is the event builder of a hybrid pixel tracker readout chip. It takes hit words from
the eight column groups of the end-of-column logic, stores them by bunch in eight 512x32 SRAMs,
and sends each bunch to the link block as one frame of 64-bit words with delta-coded hits and a
CRC-16, once every enabled column group has closed it. An APB block on its own clock holds the
limits, masks and counters. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_macros) at
80 MHz as one flat level, `evb`.

![Routed base outline](doc/images/layout_base_routed.png)

The picture shows the routed base layout of the fourth full sign-off run
(runs/signoff_base_5.rst) with its clock tree drawn: two rows of four SRAMs, the allocator cluster
in the center column, the FIFOs under the north pins and the APB block at the east edge.

## Status

The design is **not signed off**. The RTL changed after the first freeze for the six cases of
the plan's second review (doc/design_review.rst, DR-14 to DR-19): a lost-configuration level that
survives any core reset, a type field in every frame word, a timeout that takes a column group
out of a bunch it will never close, a `partial` header flag, and hits that wait in the FIFOs
instead of being dropped while the oldest bunch is complete. The figures below come from commit
dfb6c42: the RTL of commit a3b11c0, laid out with the flow of that commit in a core 200 um wider
than at the first pass (layout 9), and signed off in full in both modes at every corner
(runs/signoff_base_5.rst).

The fourth full run passed 25 checks, among them timing in both modes at every corner, the clock
slew, LVS, antennas, crossings, IR drop and the bench on the netlists. Its misses are `electrical`
(6 pins over the slow corner's 0.5 ns transition limit on two nets), `drc` (12 mcon shapes over
their maximum length) and the die goal, each listed in `signoff/pending`, so that with the file as
it now stands the layout reads SIGNOFF OPEN; the run itself read FAIL on two rows of the file that
no longer failed, which are gone. The narrow outline, built with the same netlist and the flow of layout
8, was signed off in full too (runs/signoff_narrow_1.rst): timing (+1.70 ns, +0.113 ns), DRC, LVS,
antennas and transitions pass there, and only the clock slew at the typical corner (17 pins),
which the smaller leaf clusters of layout 9 cured in the base outline but which the narrow one has
not been built with, and the die goal (5.18 mm2) are missed.

| target | limit | measured | source |
|---|---|---|---|
| input rate | at least 2.0 hits a cycle | 2.005 | bench run `workload` |
| output rate | at least 1.0 word a cycle | 1.000 | bench run `workload` |
| latency, last EOB in to header out | at most 11 cycles | 9 | bench run `latency` |
| store capacity before the first overflow | at least 4,032 hits | 4,096; hits wait with 3,978 stored behind a complete bunch | bench runs `capacity`, `backlog` |
| mutants caught, overall and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| coverage, lines and branches | at least 90% each | 99.9%, 99.6% | sign-off `coverage` |
| size | about 35,000 cells | 55,878 synthesized (FIFO depth 4) | sign-off `size` |
| setup and hold, every mode and corner, routed | not negative | +1.91 ns, +0.113 ns | runs/signoff_base_5.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | 6 pins over at ss_100C_1v60 (worst 0.54 ns), not met | runs/signoff_base_5.rst |
| clock insertion delay, skew (clk) | at most 3.2 ns, 0.6 ns | 6.36 ns, 0.75 ns at ss_100C_1v60 and 3.47 ns at tt_025C_1v80, not met; 2.29 ns, 0.26 ns at ff_n40C_1v95 | `make clock-tree` |
| clock slew at tt_025C_1v80 | at most 150 ps | 113.5 ps | runs/signoff_base_5.rst |
| static IR drop | at most 3% per rail | 0.58% (10.5 mV) at 131.2 mW | runs/signoff_base_5.rst |
| DRC, LVS, antennas | clean | LVS and antennas clean; DRC 12 (`ct.1_b`), not met | runs/signoff_base_5.rst |
| utilization, cells over core less macros | 42% routed | 31.4% (0.973 mm2 of routed cells), not met | own utilization script |
| outline | about 3:1 | 4.12 x 1.33 mm die, 3.09:1; 4.88 mm2 goal declared at the first freeze, not met | flow/config.mk |
| scan shift, four-state reset on the routed netlist | every chain, no unknown control output | 8 chains clean, no unknown output | `make scan-sim`, `make reset-sim` |

## RTL freeze

The RTL was frozen at commit 251aa70 after the first routed pass. The second review's six cases
gave the reason for the changes of commit a3b11c0, and the RTL is frozen again there; the clock
gate wrapper's cell (commit bf9efac) is part of it. The outline goal declared at the first freeze
stays: 42% of the core less the memories for the 1.047 mm2 of routed cells of that pass, a die of
4.88 mm2. The base layout that routes is now 4.12 x 1.33 mm (5.49 mm2), because the allocator
cluster spilled out of a narrower center column into the bands (runs/route_base_2.rst).

## What is closed and what is open

Closed: the specification and interface, the review table with both reviews, the RTL of every
unit at full size, the twelve-run testbench (coverage and mutants in CI), the protocol models,
synthesis with equivalence, the constraints of both modes, the floorplan with grid, scan swap and
stitch, placement with its own checks, the clock tree, timing repair, routing to a GDS in both
outlines, the scan shift and four-state reset simulations on the routed netlist, and full
sign-off runs of both outlines.

Open, each listed in `signoff/pending` with its figure:

- `electrical`: 6 pins over 0.5 ns at the slow corner, on one repair buffer's net with an
  antenna diode and on one net of a gated clock tree;
- `drc`: 12 mcon shapes longer than 0.17 um, not yet diagnosed;
- the outline goal on `die_area_um2` (4.88 mm2 against 5.49 mm2);
- the clock tree's insertion delay and skew at the slow and typical corners (own check), since
  the planned trunk and spine are not built, and the small leaf clusters that met the clock slew
  added levels;
- global-route overflow before detailed routing (own congestion check), which detailed routing
  clears, and the density of the FIFO fences (own density check) since the port buffers joined
  them;
- the routed utilization, 31.4% against 42% (own utilization script), since the core is wider
  than the plan;
- the cell count, 60% over the planned 35,000 at the smallest FIFO depth.

## Running it

`make ci` is the test command. It runs `signoff run signoff/evb.toml --only
lock,design,bench,mutants,coverage`, synthesis, the flow through global placement with its gate
check, the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early
checks on the placed layout. `.ci/run` calls it, and from a clean clone with an empty HOME it took
6.0 minutes on the development machine at commit 2083565.

`make signoff` builds the base layout to GDS (about 20 minutes on 8 threads), runs every check
of `signoff run signoff/evb.toml` in both modes at every corner (about 45 minutes), and then the
own checks on the same layout: `make scan-sim`, `make reset-sim` and `make clock-tree`. With
`OUTLINE=narrow` it does the same for the narrow outline, whose grid feed points sign-off takes
from `signoff/power_narrow.toml` (`-D outline=narrow`). The level is flat, so its timing is
sign-off's own flat timing.

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the two protocol models (outside CI, needs `apt-get install rumur`) |
| `make synth` | synthesis and cell counts |
| `make place`, `make place-detail` | floorplan and placement, `OUTLINE=base` or `narrow` |
| `make cts`, `make global-route`, `make route`, `make layout` | the later stages, to `evb.gds` |
| `make checks`, `make check-floorplan` | own utilization, density, congestion and floorplan checks |
| `make scan-sim`, `make reset-sim` | scan shift through every chain and the four-state reset run on the layout netlist |
| `make clock-tree` | insertion delay and skew per corner on sign-off's parasitics |
| `make pdn-sources` | the grid's feed points of the placed layout, written to `signoff/power_OUTLINE.toml` |
| `make picture` | picture of the latest layout |
| `make signoff` | the whole sign-off pass above |

Make `build/` a link to a folder outside the checkout before the first run, for example under
`/var/cache`. Each stage reruns when the content of its scripts and settings changes.

## Tools

The project needs the `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, which tools/README.rst names with their
versions and the steps they run. The layout flow is OpenROAD-flow-scripts (`$FLOW_HOME`) on the
sky130hd platform with the project's own hooks in flow/ and the router's own settings in tools/.
The bench also runs in Verilator, the protocol models need rumur, and the GDS finish step needs
KLayout's Python module.

## Documents

- doc/spec.rst: the specification, with its sizes, budgets, floorplan and clocks
- doc/interface.rst: ports, formats, registers and resets, enough to verify from
- doc/design_review.rst: the review of the plan and what covers each finding
- doc/verification.rst: the testbench, the reference model, coverage and mutants
- doc/model.rst: the protocol models
- doc/floorplan.rst: the outline, macro placement, pins, grid and the flow's targets
- runs/: the table of runs and a record of each run that decided something
