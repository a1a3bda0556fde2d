# merseburg-evb

merseburg-evb is the event builder of a hybrid pixel tracker readout chip. It takes hit words from
the eight column groups of the end-of-column logic, stores them by bunch in eight 512x32 SRAMs,
and sends each bunch to the link block as one frame of 64-bit words with delta-coded hits and a
CRC-16, once every enabled column group has closed it. An APB block on its own clock holds the
limits, masks and counters. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_macros) at
80 MHz as one flat level, `evb`, in two outlines: the base outline and a narrow one that an ECO
cuts from it.

![Routed base outline](doc/images/layout_base_routed.png)

The routed base layout 13 with its clock tree drawn: two rows of four SRAMs at the north and south
core edges, the allocator cluster in the center column and the wide middle band, the FIFOs under
the north pins, the APB block at the east edge.

## Status

**Release 1.1** is declared at commit 3cbfcdf, **not signed off**: the RTL of commit b390c12,
and **base layout 13** and the narrow outline's ECO on it, built by the flow and constraints of
that commit (runs/release_1_1.rst). Both layouts read **SIGNOFF OPEN** in their full sign-off
runs, with the die goal of the outline declared at RTL freeze open and every other check passed
(runs/signoff_base_8.rst, runs/signoff_narrow_4.rst), and again in `make signoff` from a clean
clone of commit 15c3a38, which has the same flow, constraints and RTL and rebuilt both layouts to
the byte. `signoff run --release` fails on both outlines on that goal alone
(runs/release_1_1.rst). The own routed utilization checks fail in both outlines.

Layout 13 follows a study of the block at the specification's 42% utilization
(runs/congestion_cause.rst, runs/outline_2.rst): the memory rows now stand at the north and south
core edges around a wide middle band, the met4 straps stand four times as far apart, and the
allocator's entries form their own write positions. Global routing of the placed layout now ends
without overflow, and the flow no longer passes overflow on to detailed routing. No outline
smaller than the base one routed without overflow on the ladder that chose it, so the die and the
routed utilization stay as in release 1.0. Two rungs placed after the release found one that
does, 5.348 mm2, which is not yet taken on (runs/outline_3.rst).

**Release 1.0** was declared at commit 83a0b16 (the RTL of commit a3b11c0, base layout 12 and the
narrow ECO on it), not signed off, with the die goal as its one miss (runs/release_1_0.rst). It
stays as it was declared.

### Base outline

| target | limit | measured | source |
|---|---|---|---|
| input rate | at least 2.0 hits a cycle | 2.005 | bench run `workload` |
| output rate | at least 1.0 word a cycle | 1.000 | bench run `workload` |
| latency, last EOB in to header out | at most 11 cycles | 9 | bench run `latency` |
| store capacity before the first overflow | at least 4,032 hits | 4,096; hits wait with 3,978 stored behind a complete bunch | bench runs `capacity`, `backlog` |
| mutants caught, overall and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| coverage, lines and branches | at least 90% each | 99.9%, 99.4% | sign-off `coverage` |
| synthesized cells | at most 70,000 | 55,240 at FIFO depth 4 | sign-off `size`, doc/spec.rst |
| setup and hold, every mode and corner, routed | not negative | +1.60 ns, +0.128 ns | runs/signoff_base_8.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | met | runs/signoff_base_8.rst |
| clock insertion delay and skew (clk), every corner | at most 3.2 ns, 0.6 ns | 3.11, 0.58 ns at ss_100C_1v60; 1.72, 0.31 ns at tt_025C_1v80; 1.15, 0.23 ns at ff_n40C_1v95 | `make clock-tree`, runs/signoff_base_8.rst |
| clock slew at tt_025C_1v80 | at most 150 ps | 119.5 ps | runs/signoff_base_8.rst |
| static IR drop | at most 3% per rail | 0.67% (12.0 mV) at 132.3 mW | runs/signoff_base_8.rst |
| DRC, LVS, antennas | clean | clean | runs/signoff_base_8.rst |
| global routing overflow at placement | none | none | `make checks`, runs/signoff_base_8.rst |
| die, declared at RTL freeze | at most 4.877 mm2, about 3:1 | 5.494 mm2 (4.12 x 1.33 mm, 3.09:1), **not met** | runs/outline_2.rst |
| routed utilization | 40% to 44% | 29.18%, **not met** | `make utilization-routed` |
| scan shift, four-state reset on the routed netlist | every chain, no unknown control output | 8 chains clean, no unknown output | `make scan-sim`, `make reset-sim` |

Every figure of this table comes from base layout 13, built with the flow of commit 79f1a82 and
again, to the same `6_final.def`, by that of commit 3cbfcdf in the working tree and in clean
clones of commits 3cbfcdf and 15c3a38: the sign-off and bench figures from its recorded full
sign-off (runs/signoff_base_8.rst), which the clean clones' sign-offs and both runs with the
release bars repeated, and those of `make` targets from the own checks on the same layout
(runs/release_1_1.rst).

### Narrow outline

| target | limit | measured | source |
|---|---|---|---|
| frozen logic and north, west and south pins | unchanged from the base | unchanged; 83 east pins moved with the edge | runs/signoff_narrow_4.rst |
| setup and hold, every mode and corner, routed | not negative | +1.59 ns, +0.126 ns | runs/signoff_narrow_4.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | met | runs/signoff_narrow_4.rst |
| clock insertion delay and skew (clk), every corner | at most 3.2 ns, 0.6 ns | 3.11, 0.57 ns at ss_100C_1v60; 1.72, 0.31 ns at tt_025C_1v80; 1.15, 0.23 ns at ff_n40C_1v95 | `make narrow-checks`, runs/signoff_narrow_4.rst |
| clock slew at tt_025C_1v80 | at most 150 ps | 119.5 ps | runs/signoff_narrow_4.rst |
| static IR drop | at most 3% per rail | 0.60% (10.8 mV) at 132.2 mW | runs/signoff_narrow_4.rst |
| DRC, LVS, antennas | clean | clean | runs/signoff_narrow_4.rst |
| die | at most 4.567 mm2 (the declared outline less the strip) | 5.179 mm2 (3.88 x 1.33 mm), **not met** | runs/signoff_narrow_4.rst |
| routed utilization | 45% to 49% | 32.26%, **not met** | `make narrow-checks` |
| scan shift, four-state reset | every chain, no unknown control output | 8 chains clean, no unknown output | `make narrow-checks` |

The narrow figures come from the ECO on base layout 13 in the working tree at commit 3cbfcdf, whose
`6_final.def` clean clones of commits 3cbfcdf and 15c3a38 built to the same SHA-256: the sign-off
figures from its recorded full sign-off and those of `make narrow-checks` from the own checks on
the same layout (runs/signoff_narrow_4.rst), which the second clone's `make signoff` and the run
with the release bars repeated (runs/release_1_1.rst).

## What is closed and what is open

Closed: the specification and interface, the review table with its three reviews, the RTL of
every unit at full size, the twelve-run testbench (locked; coverage and mutants in CI), the
protocol models, synthesis with equivalence, the constraints of both modes, the floorplan with
grid, scan swap and stitch, placement with its own checks, congestion included, the planned clock
tree with its budget per stage, timing repair aimed at sign-off's own reading, routing with the
kit's hole-area rules and without overflow passed on, the routed ECO stage, the narrow outline as
an ECO with its own sign-off configuration and `[frozen]` table, the hand-off views of both
outlines, the integration notes, full sign-off runs of both outlines, the study of the 42%
outline with its four attempts (runs/congestion_cause.rst, runs/grid_1.rst,
runs/memory_buses_1.rst, runs/rtl_table_split.rst, runs/topology_1.rst, runs/outline_2.rst),
both layouts rebuilt to the byte in two clean clones, `make signoff` run to its end in the
second with both outlines' verdicts and figures repeated, both outlines' runs with the release
bars, and releases 1.0 and 1.1 as declared.

Open, each listed in `signoff/pending` with its figure:

- the die goal of the outline declared at RTL freeze: 5.494 mm2 against 4.877 mm2 (base), and
  5.179 mm2 against 4.567 mm2 (narrow). With the three attempts that helped, the 42% outline
  (4.52 mm2 of die) still left 4,806 tracks of overflow at placement, 5.21 mm2 left 72 at the
  middle band's mouth east of the column, and only the base outline routed without overflow
  (runs/outline_2.rst). Two rungs placed after release 1.1 narrowed that: 5.276 mm2 left one
  track at the same mouth, and 5.348 mm2 (u53) routes with no overflow and through detailed
  routing with no violation; its own sign-off run failed on its supply points, one antenna at
  a memory pin and the record, with +1.00 ns of setup. It is the best routable outline found
  and is not yet taken on as the base layout (runs/outline_3.rst);
- the routed utilization, 29.18% against 40 to 44% (base) and 32.26% against 45 to 49%
  (narrow), which follows from the same outline.

Weaknesses that pass their checks: the clock skew of layout 13 keeps 0.025 ns of margin at
ss_100C_1v60 by the own check (0.575 against 0.6 ns; narrow 0.574) and its insertion delay 0.088
ns; the RTL match rests on 20,000 random cycles, not a proof, for 17 to 21 of its 29,556 compare
points by run (the compressor's CRC registers); the flow's global routing ends with 84 tracks over
its adjusted capacity, all on gcell edges with free tracks; timing and power through the page
memories are estimates on their typical-only view; a placement's overflow moves by up to a factor
of two with small changes of its inputs, so the outline ladder rests on one placement a rung.

## Running it

`make ci` is the test command. It runs `signoff run signoff/evb.toml --only
lock,design,bench,mutants,coverage`, synthesis, the flow through global placement with its gate
check, the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early
checks on the placed layout. `.ci/run` calls it, and from a clean clone with an empty HOME it took
6 minutes at commit faf43ab alone on the machine, and 6.8 minutes at commit b3a81f2 with a
sign-off run beside it.

`make signoff` synthesizes and builds the base layout with its routed ECO on sign-off's
extraction (11 to 20 minutes on 8 threads), builds the narrow outline's ECO on that layout (3 to 5
minutes on 4 threads), and runs every check of `signoff run` on `signoff/evb.toml` and
`signoff/evb_narrow.toml` in both modes at every corner, one after the other, each followed by
the own checks on the same layout. From a clean clone of commit 15c3a38 the layouts took 17
minutes and the two sign-offs with their own checks 1 h 43 min, about two hours in all; a single
sign-off of layout 13 took 44 to 75 minutes, its DRC check ending last (runs/release_1_1.rst,
runs/signoff_base_8.rst, runs/signoff_narrow_4.rst). These times were measured on the development
machine, 15 cores of an Intel Xeon at 2.0 GHz with 47 GB. Run one whole sign-off at a time: two
beside each other and the router's runs overran the 47 GB (runs/release_1_0.rst).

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
