# merseburg-evb

merseburg-evb is the event builder of a hybrid pixel tracker readout chip. It takes hit words from
the eight column groups of the end-of-column logic, stores them by bunch in eight 512x32 SRAMs,
and sends each bunch to the link block as one frame of 64-bit words with delta-coded hits and a
CRC-16, once every enabled column group has closed it. An APB block on its own clock holds the
limits, masks and counters. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_macros) at
80 MHz as one flat level, `evb`, in two outlines: the base outline and a narrow one that an ECO
cuts from it.

![Routed base outline](runs/images/layout_base_16.png)

The routed base layout 16 with its clock tree drawn: two rows of four SRAMs at the north and south
core edges, the allocator cluster in the center column and the wide middle band, the FIFOs under
the north pins, the APB block at the east edge.

## Status

The current layouts are **base layout 16** and the narrow outline's ECO on it, built by the
design, constraints and flow of commit 0b82d2c in the 5.348 mm2 outline of release 1.2. Their RTL
mends four defects at the ports: `STATUS` bit 0 after an APB reset, the timeout of a silent group,
idle link cycles inside frames of few hits, and a counter read across a core reset, each with a
bench run that failed before the mend (runs/port_cases.rst). Both layouts read **SIGNOFF OPEN**
in their full sign-off runs, with the die goal of the outline declared at RTL freeze open and
every other check passed (runs/signoff_base_11.rst, runs/signoff_narrow_7.rst). They are **not
signed off** and not declared as a release; `signoff run --release` was run on the base alone
(SIGNOFF FAIL on the die goal alone), and `make signoff` was not run from a clean clone. The own routed utilization checks fail in both outlines.
Layout 16 differs from layout 15 in one floorplan setting: the placer is kept out of the north
band for 50 um on each side of the center column, which clears the own congestion check at
placement (77 tracks of overflow on layout 15, none on layout 16).

**Release 1.2** is declared at commit df582b5, not signed off: the RTL of commit b390c12, base
layout 14 in the same outline and the narrow ECO on it (runs/release_1_2.rst,
runs/signoff_base_9.rst, runs/signoff_narrow_5.rst). Its RTL has the four defects above.

The outline closes a study of the block at the specification's 42% utilization
(runs/congestion_cause.rst, runs/outline_2.rst, runs/outline_3.rst): the memory rows stand at the
north and south core edges around a wide middle band, the met4 straps stand four times as far
apart, and the allocator's entries form their own write positions. No outline smaller than
5.348 mm2 routed without overflow: 5.276 mm2 left one track, 5.21 mm2 72 and the 42% outline
(4.52 mm2) 4,806, all at the cluster's wiring from the center column into the middle band. With
the mended RTL's 40,000 um2 of added cells, the same outline's placement left 77 tracks at the
column's north-east corner (layout 15), and with the north band's mouths kept free of cells it
leaves none (layout 16, runs/signoff_base_11.rst). Whether that also lets a smaller outline route
was not tried.

**Release 1.1** was declared at commit 3cbfcdf (base layout 13 in the 5.494 mm2 outline and the
narrow ECO on it), not signed off, with the die goal as its one miss (runs/release_1_1.rst), and
**release 1.0** at commit 83a0b16 (base layout 12), likewise (runs/release_1_0.rst). Both stay as
they were declared.

### Base outline

| target | limit | measured | source |
|---|---|---|---|
| input rate | at least 2.0 hits a cycle | 2.005 | bench run `workload` |
| output rate | at least 1.0 word a cycle | 1.000 | bench run `workload` |
| latency, last EOB in to header out | at most 11 cycles | 9 | bench run `latency` |
| store capacity before the first overflow | at least 3,072 hits | 4,096 with two bunches in flight; hits wait with 4,032 stored behind a complete bunch | bench runs `capacity`, `backlog` |
| frames of few hits, and random frames, all complete | one word a cycle | 32 words in 32 cycles; 111 in 111 | bench run `small_frames` |
| mutants caught, overall and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| coverage, lines and branches | at least 90% each | 99.9%, 99.4% | sign-off `coverage` |
| synthesized cells | at most 70,000 | 59,788 at FIFO depth 4 | sign-off `size`, doc/spec.rst |
| setup and hold, every mode and corner, routed | not negative | +1.124 ns, +0.121 ns | runs/signoff_base_11.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | met | runs/signoff_base_11.rst |
| clock insertion delay and skew (clk), every corner | at most 3.2 ns, 0.6 ns | 3.03, 0.45 ns at ss_100C_1v60; 1.67, 0.26 ns at tt_025C_1v80; 1.10, 0.18 ns at ff_n40C_1v95 | `make clock-tree`, runs/signoff_base_11.rst |
| clock slew at tt_025C_1v80 | at most 150 ps | 107.3 ps | runs/signoff_base_11.rst |
| static IR drop | at most 3% per rail | 0.67% (12.0 mV) at 137.7 mW | runs/signoff_base_11.rst |
| DRC, LVS, antennas | clean | clean | runs/signoff_base_11.rst |
| global routing overflow at placement | none | none | `make checks`, runs/signoff_base_11.rst |
| die, declared at RTL freeze | at most 4.877 mm2, about 3:1 | 5.348 mm2 (4.05 x 1.32 mm, 3.06:1), **not met** | runs/outline_3.rst |
| routed utilization | 40% to 44% | 32.51%, **not met** | `make utilization-routed` |
| scan shift, four-state reset on the routed netlist | every chain, no unknown control output | 8 chains clean, no unknown output | `make scan-sim`, `make reset-sim` |

Every figure of this table comes from base layout 16, built with the design, constraints and
flow of commit 0b82d2c (the RTL of commit 81695b2): the sign-off and bench figures from its
recorded full sign-off and those of `make` targets from the own checks on the same layout and
sign-off's extraction of it (runs/signoff_base_11.rst), the `small_frames` figures from `make
bench` at commit 81695b2 (runs/port_cases.rst).

### Narrow outline

| target | limit | measured | source |
|---|---|---|---|
| frozen logic and north, west and south pins | unchanged from the base | unchanged; 83 east pins moved with the edge | runs/signoff_narrow_7.rst |
| setup and hold, every mode and corner, routed | not negative | +1.123 ns, +0.102 ns | runs/signoff_narrow_7.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | met | runs/signoff_narrow_7.rst |
| clock insertion delay and skew (clk), every corner | at most 3.2 ns, 0.6 ns | 3.03, 0.52 ns at ss_100C_1v60; 1.67, 0.27 ns at tt_025C_1v80; 1.10, 0.18 ns at ff_n40C_1v95 | `make narrow-checks`, runs/signoff_narrow_7.rst |
| clock slew at tt_025C_1v80 | at most 150 ps | 107.3 ps | runs/signoff_narrow_7.rst |
| static IR drop | at most 3% per rail | 0.60% (10.8 mV) at 137.5 mW | runs/signoff_narrow_7.rst |
| DRC, LVS, antennas | clean | clean | runs/signoff_narrow_7.rst |
| die | at most 4.567 mm2 (the declared outline less the strip) | 5.047 mm2 (3.82 x 1.32 mm), **not met** | runs/signoff_narrow_7.rst |
| routed utilization | 45% to 49% | 35.95%, **not met** | `make narrow-checks` |
| scan shift, four-state reset | every chain, no unknown control output | 8 chains clean, no unknown output | `make narrow-checks` |

The narrow figures come from the ECO on base layout 16 with the flow of commit 0b82d2c: the
sign-off figures from its recorded full sign-off and those of `make narrow-checks` from the own
checks on the same layout (runs/signoff_narrow_7.rst).

## What is closed and what is open

Closed: the specification and interface, the review table with its three reviews, the RTL of
every unit at full size with the four defects at the ports mended, the testbench (twelve runs in
sign-off's bench, with coverage and mutants in CI, and four more runs and the register block's
own testbench in `make bench`), the protocol models, synthesis with equivalence, the
constraints of both modes, the floorplan with grid, scan swap and stitch, placement with its own
checks, the planned clock tree with its budget per stage, timing repair aimed at sign-off's own
reading, routing with the kit's hole-area rules and without overflow passed on, the routed ECO
stage with the memory pins that sign-off's antenna reading names, the narrow outline as an ECO
with its own sign-off configuration and `[frozen]` table, the hand-off views of both outlines,
the integration notes, full sign-off runs of both outlines, the study of the 42% outline with its
four attempts and the outline ladder (runs/congestion_cause.rst, runs/grid_1.rst,
runs/memory_buses_1.rst, runs/rtl_table_split.rst, runs/topology_1.rst, runs/outline_2.rst,
runs/outline_3.rst), the smallest routable outline taken on as the base, the own congestion check at
placement on base layout 16 (runs/signoff_base_11.rst), and releases 1.0, 1.1 and 1.2 as
declared.

Open, each listed in `signoff/pending` with its figure:

- the die goal of the outline declared at RTL freeze: 5.348 mm2 against 4.877 mm2 (base), and
  5.047 mm2 against 4.567 mm2 (narrow). With the three attempts that helped, the 42% outline
  (4.52 mm2 of die) still left 4,806 tracks of overflow at placement, 5.21 mm2 left 72 and
  5.276 mm2 one at the middle band's mouth east of the column, and 5.348 mm2 is the smallest
  rung that routed without overflow (runs/outline_2.rst, runs/outline_3.rst);
- the routed utilization, 32.51% against 40 to 44% (base) and 35.95% against 45 to 49%
  (narrow), which follows from the same outline.

The own congestion check at placement, which failed on layout 15 with 77 tracks of overflow,
passes on layout 16 and has left `signoff/pending` (runs/signoff_base_11.rst).

`signoff run --release` on base layout 16 reads SIGNOFF FAIL on the die goal alone, with
`record` 22 of 22 (runs/signoff_base_11.rst). Not run on the current layouts: `signoff run
--release` on the narrow outline, `make signoff` from a clean clone, and a release declaration.

Weaknesses that pass their checks: the clock skew keeps 0.147 ns of margin at ss_100C_1v60 in
the base and 0.078 ns in the narrow outline by the own check (0.453 and 0.522 against 0.6 ns), and
the insertion 0.168 ns (3.032 against 3.2 ns); the trunk's spine segment is 0.02 ns over its
budget share (runs/signoff_base_11.rst, runs/signoff_narrow_7.rst); the repair after global
routing met 277 slew misses and the routed ECO's own reading, which adds the router's sign-off
aim, leaves 20 pins of the clock trunk at 0.50 to 0.51 ns against 0.5 ns, where sign-off reads no
pin over its limit (worst 0.381 ns at ss_100C_1v60); the north band's mouth width rests on three
placements that passed (40, 50 and 60 um), not on a margin; the RTL match rests on 20,000 random
cycles, not a proof, for 16 of its 31,962 compare points in the base run and 18 in the narrow one
(the compressor's CRC registers); the flow's global routing ends with 168 tracks over its
adjusted capacity, all on gcell edges with free tracks; timing and power through the page
memories are estimates on their typical-only view; the router's antenna check and sign-off's
read met4 memory pins differently, so the routed ECO takes sign-off's antenna report of the
routed layout as its input (runs/outline_3.rst); a placement's overflow moves by up to a factor
of two with small changes of its inputs, so the outline ladder rests on one placement a rung; the
four new runs stand outside sign-off's bench, so its gate-level runs and mutants do not use them,
and their gaps are listed in runs/port_cases.rst.

## Running it

`make ci` is the test command. It runs `signoff run signoff/evb.toml --only
lock,design,bench,mutants,coverage`, the sixteen runs of `make bench` and the register block's
own testbench, synthesis, the flow through global placement with its gate check, the floorplan
check, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed
layout. `.ci/run` calls it, and from a clean clone with an empty HOME it took 8.4 minutes at
commit 0780a8a alone on the machine (5.7 minutes at commit 4642e6c).

`make signoff` synthesizes and builds the base layout with its routed ECO on sign-off's
extraction, builds the narrow outline's ECO on that layout, and runs every check of `signoff run`
on `signoff/evb.toml` and `signoff/evb_narrow.toml` in both modes at every corner, one after the
other, each followed by the own checks on the same layout. From a clean clone of commit 6f54392
(layout 15) it took 1 h 27 min: 12 minutes for synthesis and the base layout, 35 for the base
sign-off, 4 for its own checks, 1 for the narrow ECO, 32 for the narrow sign-off and 3 for its
own checks; it exits with status 2, since the own utilization checks fail
(runs/signoff_base_10.rst). It was not run from a clean clone on layout 16. A single sign-off
took 28 to 70 minutes, its DRC check ending last, longer with a second beside it (layout 16's
narrow sign-off took 70 minutes alone, runs/signoff_narrow_7.rst). These times were measured on
the development machine, 15 cores of an Intel Xeon at 2.0 GHz with 47 GB. Two whole sign-offs
beside each other took up to 44 GB of it (runs/release_1_2.rst), and overran it three times: with
the router's runs or the own checks' simulations beside them (runs/release_1_0.rst,
runs/signoff_base_10.rst), and once with nothing beside them, when the kernel stopped layout 16's
first narrow sign-off (runs/signoff_narrow_7.rst). Run one sign-off at a time unless the machine
has more memory.

| command | what it does |
|---|---|
| `make bench` | the sixteen testbench runs and the register block's testbench in Verilator |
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
