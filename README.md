# merseburg-evb

merseburg-evb is the event builder of a hybrid pixel tracker readout chip. It takes hit words from
the eight column groups of the end-of-column logic, stores them by bunch in eight 512x32 SRAMs,
and sends each bunch to the link block as one frame of 64-bit words with delta-coded hits and a
CRC-16, once every enabled column group has closed it. An APB block on its own clock holds the
limits, masks and counters. It is built in sky130 (sky130_fd_sc_hd and sky130_sram_macros) at
80 MHz as one flat level, `evb`.

![Routed base outline](doc/images/layout_base_routed.png)

The picture shows the routed base layout of the second full sign-off run
(runs/signoff_base_2.rst) with its clock tree drawn: two rows of four SRAMs, the allocator cluster
in the center column, the FIFO fences under the north pins and the APB block at the east edge.

## Status

The design is **not signed off**. The first full pass has reached GDS and two full `signoff run`s
in both modes at every corner, and the RTL is frozen. The second run (runs/signoff_base_2.rst),
on the layout built with the flow of commit efaa85c from the RTL of 251aa70, passed 27 checks,
timing among them, and failed two: one met4 hole in `drc`, and 33 pins over the slow corner's
slew limit and one scan output without a port buffer in `electrical`. With those rows in
`signoff/pending` its verdict would read SIGNOFF OPEN. The flow at the head adds the scan output
buffers and the keep-out blockages that CI needs, and has not yet been through a full run.

| target | limit | measured | source |
|---|---|---|---|
| input rate | at least 2.0 hits a cycle | 2.005 | bench run `workload` |
| output rate | at least 1.0 word a cycle | 1.000 | bench run `workload` |
| latency, last EOB in to header out | at most 11 cycles | 9 | bench run `latency` |
| store capacity before the first overflow | at least 4,032 hits | 4,096 | bench run `capacity` |
| mutants caught, overall and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| coverage, lines and branches | at least 90% each | 99.9%, 99.6% | sign-off `coverage` |
| size | about 35,000 cells | 54,969 synthesized (FIFO depth 4) | runs/synthesis_size.rst |
| setup at ss_100C_1v60, placed | worst slack at least -0.625 ns | +0.62 ns after the flow's setup repair | runs/route_base_1.rst |
| setup and hold, every mode and corner, routed | not negative | +1.88 ns, +0.064 ns | runs/signoff_base_2.rst |
| transition, capacitance, fanout | Liberty's and 0.5 ns | 33 pins over at ss_100C_1v60 (worst 0.74 ns), not met | runs/signoff_base_2.rst |
| clock insertion delay, skew (clk) | at most 3.2 ns, 0.6 ns | 6.94 ns, 1.32 ns at ss_100C_1v60; 2.47 ns, 0.43 ns at ff_n40C_1v95; not met | runs/signoff_base_2.rst |
| clock slew at tt_025C_1v80 | at most 150 ps | met (sign-off `clocks`) | runs/signoff_base_2.rst |
| static IR drop | at most 3% per rail | 0.49% (8.7 mV) at 127.9 mW | runs/signoff_base_2.rst |
| DRC, LVS, antennas | clean | LVS and antennas clean, one m4.7 hole in DRC | runs/signoff_base_2.rst |
| utilization, cells over core less macros | 42% routed | 36.9% (1.047 mm2 of routed cells) | runs/signoff_base_2.rst |
| outline | about 3:1 | 3.92 x 1.33 mm die, 2.94:1; 4.88 mm2 goal declared at freeze, not met | flow/config.mk |
| scan shift, four-state reset on the routed netlist | every chain, no unknown control output | 8 chains clean, no unknown output | runs/signoff_base_2.rst |

## RTL freeze

The RTL is frozen at commit 251aa70, whose RTL every run of this pass used; no sign-off report
called for an RTL change. From here on, an RTL change needs a reason from a report, a review or a
failing test.

The routed standard-cell area of the base layout is 1.047 mm2 (151,300 cells, taps and buffers
included, fill and decap left out, by `scripts/utilization.tcl` on the routed DEF of the second
full run's layout). With the memories' 2.276 mm2, 42% of the core less the memories asks for a core of
4.77 mm2, 3.78 x 1.26 mm at 3:1, and a die of 3.80 x 1.28 mm (4.88 mm2) with the present margins.
That outline is the goal on `die_area_um2` from here on. The base layout that routes today is
3.92 x 1.33 mm (5.23 mm2, 36.9%), because the allocator cluster needs taller bands and a wider
center column than the plan gave it (runs/route_base_1.rst); it stays until a floorplan at the
goal routes.

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every unit at full size,
the twelve-run testbench (coverage and mutants in CI), the protocol models, synthesis with
equivalence, the constraints of both modes, the floorplan with grid, scan swap and stitch,
placement with its own checks, the clock tree, timing repair, routing to a GDS, the scan shift and
four-state reset simulations on the routed netlist, and the first full sign-off run.

Open, each listed in `signoff/pending` with its figure:

- `drc`: one met4 hole under the minimum area;
- `electrical`: 33 pins over the 0.5 ns transition limit at the slow corner, on clock nets
  behind the allocator's clock gates and on APB output port buffers, and one scan output without
  a port buffer in the signed-off layout;
- the outline goal on `die_area_um2` (4.88 mm2 against 5.23 mm2), since the 42% outline did not
  route with the present cluster;
- the clock tree's insertion delay and skew (own check), since the planned trunk and spine are
  not built;
- global-route overflow before detailed routing (own congestion check), which detailed routing
  clears;
- the cell count, 57% over the planned 35,000 at the smallest FIFO depth;
- the narrow outline, which no run has yet taken past placement.

## Running it

`make ci` is the test command. It runs `signoff run signoff/evb.toml --only
lock,design,bench,mutants,coverage`, synthesis, the flow through global placement with its gate
check, the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early
checks on the placed layout. `.ci/run` calls it, and from a clean clone it took 10.4 minutes on
the development machine at commit e28762f.

`make signoff` builds the base layout to GDS (about 30 minutes on 8 threads), runs every check of
`signoff run signoff/evb.toml` in both modes at every corner (about 70 minutes), and then the own
checks on the same layout: `make scan-sim`, `make reset-sim` and `make clock-tree`. The level is
flat, so its timing is sign-off's own flat timing.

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
