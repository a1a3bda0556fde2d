# merseburg-evb

merseburg-evb is the event builder of a hybrid pixel tracker readout chip. It takes hit words from
the eight column groups of the end-of-column logic, stores them by bunch in eight 512x32 SRAMs,
and sends each bunch to the link block as one frame of 64-bit words with delta-coded hits and a
CRC-16, once every enabled column group has closed it. An APB block on its own clock holds the
limits, masks and counters. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_macros) at
80 MHz as one flat level, `evb`.

![Placed base outline](doc/images/layout_base_placed.png)

The picture shows the base outline after the detailed placement of the first run
(runs/place_base_1.rst): two rows of four SRAMs, the allocator cluster in the center column, the
FIFO fences under the north pins and the APB block at the east edge.

## Status

The design is **not signed off**. It has reached placement. Its placed timing still misses the
core clock, and its placement does not route in the present core. The clock tree, detailed
routing and a full sign-off run have not been done yet. The bench and mutant figures come from
commit 251aa70, the placement figures from the commits named in their run records.

| target | limit | measured | source |
|---|---|---|---|
| input rate | at least 2.0 hits a cycle | 2.005 | bench run `workload` |
| output rate | at least 1.0 word a cycle | 1.000 | bench run `workload` |
| latency, last EOB in to header out | at most 11 cycles | 9 | bench run `latency` |
| store capacity before the first overflow | at least 4,032 hits | 4,096 | bench run `capacity` |
| mutants caught, overall and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff --only mutants` |
| coverage, lines and branches | at least 90% each | passed | `signoff --only coverage` |
| size | about 35,000 cells | 54,969 synthesized (FIFO depth 4) | runs/synthesis_size.rst |
| setup at ss_100C_1v60, placed | worst slack at least -0.625 ns | -3.20 ns, TNS -560 ns (not met) | runs/place_base_2.rst |
| utilization, cells over core less macros | 42% routed | 45.6% after detailed placement | runs/place_base_2.rst |
| global routing | no overflow | 80,622 tracks of overflow (not met) | runs/route_trial_1.rst |
| outline | about 3:1, long side north | 3.52 x 1.10 mm die, 3.19:1 | flow/config.mk |
| clock insertion delay, skew | at most 3.2 ns, 0.6 ns | not built | |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not routed | |

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every unit at full size,
a self-checking testbench of twelve runs that passes, the protocol models, synthesis with
equivalence of its netlist, the constraints of both modes, the floorplan with its power grid,
scan swap and stitch, and placement with its own checks.

Open, each listed in `signoff/pending` or in the run records:

- placed setup timing, now worst in the arbiter's slot-table read, the allocator and the
  sequencer's entry read;
- global-route congestion in the center cluster and the north band (own congestion check);
- the cell count, 57% over the planned 35,000 at the smallest FIFO depth, and the utilization
  that follows from it;
- coverage, which passes but joins CI only at RTL freeze;
- clock tree, routing, GDS, sign-off in both modes, the narrow outline.

## Running it

`make ci` is the test command. It runs `signoff run signoff/evb.toml --only
lock,design,bench,mutants`, synthesis, the flow through global placement with its gate check,
the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks
on the placed layout. `.ci/run` calls it, and from a clean clone it took 8 minutes on the
development machine at commit 251aa70.

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the two protocol models (outside CI, needs `apt-get install rumur`) |
| `make synth` | synthesis and cell counts |
| `make place`, `make place-detail` | floorplan and placement, `OUTLINE=base` or `narrow` |
| `make checks`, `make check-floorplan` | own utilization, density, congestion and floorplan checks |
| `make picture` | picture of the placed layout |

Make `build/` a link to a folder outside the checkout before the first run, for example under
`/var/cache`.

## Tools

The project needs the `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, which tools/README.rst names with their
versions and the steps they run. The layout flow is OpenROAD-flow-scripts (`$FLOW_HOME`) on the
sky130hd platform with the project's own hooks in flow/. The bench also runs in Verilator, and
the protocol models need rumur.

## Documents

- doc/spec.rst: the specification, with its sizes, budgets, floorplan and clocks
- doc/interface.rst: ports, formats, registers and resets, enough to verify from
- doc/design_review.rst: the review of the plan and what covers each finding
- doc/verification.rst: the testbench and the reference model
- doc/model.rst: the protocol models
- doc/floorplan.rst: the outline, macro placement, pins and grid
- runs/: the table of runs and a record of each run that decided something
