# merseburg-evb

merseburg-evb is the event builder of a hybrid pixel tracker readout chip. It takes hit words from
the eight column groups of the end-of-column logic, stores them by bunch in eight 512x32 SRAMs,
and sends each bunch to the link block as one frame of 64-bit words with delta-coded hits and a
CRC-16, once every enabled column group has closed it. An APB block on its own clock holds the
limits, masks and counters. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_macros) at
80 MHz as one flat level, `evb`, in two outlines: the base outline and a narrow one that an ECO
cuts from it.

![Routed base outline](doc/images/layout_base_routed.png)

The routed base layout 12 with its clock tree drawn: two rows of four SRAMs, the allocator
cluster in the center column, the FIFOs under the north pins, the APB block at the east edge.

## Status

**Release 1.0** is declared at commit 83a0b16: the RTL of commit a3b11c0 (frozen), the base
layout 12 and the narrow outline's ECO on it. It is **not signed off**. Both outlines read
**SIGNOFF OPEN** in their full sign-off runs: every check passes but the die goal of the outline
declared at RTL freeze, which three floorplans inside it failed to route
(runs/outline_declared.rst). `signoff run --release` allows nothing open, and on the base
outline it reads SIGNOFF FAIL on that goal alone, with 29 checks passed (runs/release_1_0.rst).
The figures below come from the flow of commit 83a0b16; the flow scripts of the base outline
are those of commit ed4ba7e, unchanged since.

The base layout 12 (runs/signoff_base_7.rst, and the release run in runs/release_1_0.rst)
passed every check of its full sign-off but the die goal, among them timing in both modes at
every corner, clocks, electrical, DRC, LVS, antennas, crossings, equivalence, the RTL match, IR
drop and the bench on the netlists. The narrow outline, cut from it by the ECO in eco/, passed
every check of its own full sign-off but the die goal, `[frozen]` against the base included;
the one DRC marker of its previous run (`m4.7`) is closed by giving the router the
kit's hole-area rules (runs/signoff_narrow_3.rst). The own checks that `make signoff` runs pass
on both layouts, except the routed utilization, which follows from the outline; the own
congestion check at placement fails too (below). `make signoff` in a clean clone of commit 83a0b16 rebuilt both
layouts to the same DEF, byte for byte, and read SIGNOFF OPEN on both with the die goal alone
open (runs/release_1_0.rst).

### Base outline

| target | limit | measured | source |
|---|---|---|---|
| input rate | at least 2.0 hits a cycle | 2.005 | bench run `workload` |
| output rate | at least 1.0 word a cycle | 1.000 | bench run `workload` |
| latency, last EOB in to header out | at most 11 cycles | 9 | bench run `latency` |
| store capacity before the first overflow | at least 4,032 hits | 4,096; hits wait with 3,978 stored behind a complete bunch | bench runs `capacity`, `backlog` |
| mutants caught, overall and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| coverage, lines and branches | at least 90% each | 99.9%, 99.6% | sign-off `coverage` |
| synthesized cells | at most 70,000 | 55,878 at FIFO depth 4 | sign-off `size`, doc/spec.rst |
| setup and hold, every mode and corner, routed | not negative | +1.24 ns, +0.127 ns | runs/signoff_base_7.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | met | runs/signoff_base_7.rst |
| clock insertion delay and skew (clk), every corner | at most 3.2 ns, 0.6 ns | 3.10, 0.46 ns at ss_100C_1v60; 1.69, 0.27 ns at tt_025C_1v80; 1.11, 0.19 ns at ff_n40C_1v95 | `make clock-tree`, runs/signoff_base_7.rst |
| clock slew at tt_025C_1v80 | at most 150 ps | 108.1 ps | runs/signoff_base_7.rst |
| static IR drop | at most 3% per rail | 0.59% (10.6 mV) at 132.8 mW | runs/signoff_base_7.rst |
| DRC, LVS, antennas | clean | clean | runs/signoff_base_7.rst |
| die, declared at RTL freeze | at most 4.877 mm2, about 3:1 | 5.494 mm2 (4.12 x 1.33 mm, 3.09:1), **not met** | runs/outline_declared.rst |
| routed utilization | 40% to 44% | 28.97%, **not met** | `make utilization-routed` |
| scan shift, four-state reset on the routed netlist | every chain, no unknown control output | 8 chains clean, no unknown output | `make scan-sim`, `make reset-sim` |

Every figure of this table from a layout comes from base layout 12, built with the flow of
commit ed4ba7e and built again to the same DEF by `make signoff` in a clean clone of commit
83a0b16. The sign-off and bench figures are those of its recorded full sign-off
(runs/signoff_base_7.rst), which the clean clone's sign-off repeated (runs/release_1_0.rst); the
figures of `make` targets are the own checks that `make signoff` ran in that clone
(runs/release_1_0.rst).

### Narrow outline

| target | limit | measured | source |
|---|---|---|---|
| frozen logic and north, west and south pins | unchanged from the base | unchanged; 83 east pins moved with the edge | runs/signoff_narrow_3.rst |
| setup and hold, every mode and corner, routed | not negative | +1.26 ns, +0.113 ns | runs/signoff_narrow_3.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | met | runs/signoff_narrow_3.rst |
| clock insertion delay and skew (clk), every corner | at most 3.2 ns, 0.6 ns | 3.10, 0.47 ns at ss_100C_1v60; 1.69, 0.29 ns at tt_025C_1v80; 1.10, 0.19 ns at ff_n40C_1v95 | `make narrow-checks`, runs/signoff_narrow_3.rst |
| clock slew at tt_025C_1v80 | at most 150 ps | 106.7 ps | runs/signoff_narrow_3.rst |
| static IR drop | at most 3% per rail | 0.51% (9.2 mV) at 129.5 mW | runs/signoff_narrow_3.rst |
| DRC, LVS, antennas | clean | clean | runs/signoff_narrow_3.rst |
| die | at most 4.567 mm2 (the declared outline less the strip) | 5.179 mm2 (3.88 x 1.33 mm), **not met** | runs/signoff_narrow_3.rst |
| routed utilization | 45% to 49% | 31.62%, **not met** | `make narrow-checks` |
| scan shift, four-state reset | every chain, no unknown control output | pass | `make narrow-checks` |

The narrow figures come from the ECO of commit ec910e2 on base layout 12, built again to the same
DEF in the clean clones of commits ec910e2 and 83a0b16. The sign-off figures are those of the
first clone's narrow sign-off (runs/signoff_narrow_3.rst), which the second clone's repeated with
SIGNOFF OPEN; the figures of `make narrow-checks` are the second clone's (runs/release_1_0.rst).

## What is closed and what is open

Closed: the specification and interface, the review table with both reviews, the RTL of every
unit at full size, the twelve-run testbench (coverage and mutants in CI), the protocol models,
synthesis with equivalence, the constraints of both modes, the floorplan with grid, scan swap and
stitch, placement with its own checks, the planned clock tree (runs/clock_base_1.rst), timing
repair aimed at sign-off's own reading (runs/route_base_3.rst), routing, the routed ECO stage,
the `ct.1_b` cause (runs/drc_ct1b.rst), the narrow outline as an ECO with its own sign-off
configuration and `[frozen]` table, its `m4.7` marker (runs/signoff_narrow_3.rst), the hand-off
views of both outlines, the integration notes, full sign-off runs of both outlines, and the
release bars on the base outline (runs/release_1_0.rst).

Open, each listed in `signoff/pending` with its figure:

- the die goal of the outline declared at RTL freeze: 5.494 mm2 against 4.877 mm2 (base), and
  5.179 mm2 against 4.567 mm2 (narrow). Three floorplans inside the declared die left 33,651 to
  46,244 tracks of global routing overflow at placement, because the allocator cluster needs the
  996 um column of the base outline (runs/outline_declared.rst). This goal alone keeps release
  1.0 from sign-off;
- the routed utilization, 28.97% against 40 to 44% (base) and 31.62% against 45 to 49%
  (narrow), which follows from the same outline;
- global routing still ends with overflow (1,720 tracks in layout 12) and the flow still passes
  it to detailed routing, which routes it clean: a lower head-buffer fence and a taller middle
  band cleared most of it on the old tree, but blockages, placement density, the placer's
  routability target and a wider column did not hold it (runs/route_base_3.rst), so the own
  congestion check at placement still fails.

Weaknesses that pass their checks, listed in runs/release_1_0.rst: the RTL match rests on 20,000
random cycles, not a proof, for 21 of its 29,556 compare points (the compressor's CRC
registers); the frozen base flow does not read the hole-area rules that the narrow ECO reads
(eco/README.rst, section Hole-area rules); timing and power through the page memories are
estimates on their typical-only view.

## Running it

`make ci` is the test command. It runs `signoff run signoff/evb.toml --only
lock,design,bench,mutants,coverage`, synthesis, the flow through global placement with its gate
check, the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early
checks on the placed layout. `.ci/run` calls it, and from a clean clone with an empty HOME it took
6.3 minutes on the development machine at commit b2ee960.

`make signoff` synthesizes and builds the base layout with its routed ECO on sign-off's
extraction (about 30 minutes on 8 threads), builds the narrow outline's ECO on that layout (16 to
21 minutes on 4 threads), and runs every check of `signoff run` on `signoff/evb.toml` and
`signoff/evb_narrow.toml` in both modes at every corner (about 45 minutes each, one after the
other), each followed by the own checks on the same layout: about two and a half hours in all.
Run one whole sign-off at a time: two beside each other and the router's runs overran the 47 GB
of the development machine (runs/release_1_0.rst).

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the two protocol models (outside CI, needs `apt-get install rumur`) |
| `make synth` | synthesis and cell counts |
| `make place`, `make place-detail` | floorplan and placement of the base outline |
| `make cts`, `make global-route`, `make route`, `make layout` | the later stages, to `evb.gds` |
| `make eco` | the routed ECO on sign-off's parasitics, the layout that sign-off judges |
| `make narrow` | the narrow outline, an ECO on the base layout (eco/README.rst) |
| `make checks`, `make check-floorplan` | own utilization, density, congestion and floorplan checks at placement |
| `make congestion-classes` | the congestion check's global route taken apart by region, layer and class of net, with the grid's tracks and a map (runs/congestion_cause.rst) |
| `make scan-sim`, `make reset-sim` | scan shift through every chain and the four-state reset run on the routed netlist |
| `make clock-tree`, `make utilization-routed` | insertion delay and skew per corner, and the routed utilization |
| `make narrow-checks` | the own checks on the narrow layout |
| `make handoff` | the hand-off views of an outline, read back (doc/integration.rst) |
| `make picture` | picture of the latest layout |
| `make signoff` | the whole sign-off pass above, both outlines |

Make `build/` a link to a folder outside the checkout before the first run, for example under
`/var/cache`. Each stage reruns when the content of its scripts and settings changes.

## Hand-off views

`make handoff` writes, for the base outline, the GDS, an abstract LEF, the netlist with and
without supply pins, Liberty models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the
SDC of both modes and the pin order to `build/handoff/base/`, and reads each back.
`make handoff HANDOFF_OUTLINE=narrow HANDOFF_RESULTS=build/eco/narrow` does the same for the
narrow outline. Timing through the page memories rests on their typical-only view and is an
estimate, in the models and in every figure above. doc/integration.rst tells chip integration
how to place and connect the block.

## Tools

The project needs the `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, which tools/README.rst names with their
versions and the steps they run. The layout flow is OpenROAD-flow-scripts (`$FLOW_HOME`) on the
sky130hd platform with the project's own hooks in flow/ and the router's own settings in tools/.
The bench also runs in Verilator, the protocol models need rumur, and the GDS finish step and
the cell contact list need KLayout's Python module.

## Documents

- doc/spec.rst: the specification, with its sizes, budgets, floorplan and clocks
- doc/interface.rst: ports, formats, registers and resets, enough to verify from
- doc/integration.rst: placing the block in either outline, pins, clocks, supplies and test
- doc/design_review.rst: the review of the plan and what covers each finding
- doc/verification.rst: the testbench, the reference model, coverage and mutants
- doc/model.rst: the protocol models
- doc/floorplan.rst: the outline, macro placement, pins, grid and the flow's targets
- eco/README.rst: the narrow outline's ECO
- runs/: the table of runs and a record of each run that decided something
