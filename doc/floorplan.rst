Floorplan
=========

The event builder is a flat block of standard cells around eight page
memories (sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.54 um each). The
memories stand in two rows of four, and the logic fills three horizontal bands
and a center column between them. The column holds the allocator, join,
sequencer and compressor, the north band holds the input FIFOs under their
pins, and the APB block sits at the east edge.

The floorplan is written as hooks of the stock flow in ``flow/``. Every box is
computed by ``flow/plan.tcl`` from the die and core of the open database and
from the ``EVB_*`` settings in ``flow/config.mk``, and every object is found by
query, so the hooks and the check scripts in ``scripts/`` agree on the plan.

Outline
-------

The plan sized the core from the rule that all standard cells (taps, tree and
repair buffers included, fill and decap left out) take 42% of the core less
the memories, whose area is 8 x 683.1 x 416.54 um = 2.276 mm2, at about 3:1::

    core = 2.276 mm2 + routed cell area / 0.42

and from bands of about 110 um (north), 80 um (middle) and 60 um (south)
between the two memory rows. At that size (3,500 x 1,083 um) the placement did
not route. The allocator cluster is about 0.7 mm2 of cells, so it spilled out
of the center column into the bands, where every wire between it and the rest
of the block runs horizontally between the memories, and global routing left
81,000 tracks of overflow. runs/route_base_1.rst records the experiments. The
first routed pass took taller bands and a column of 836 um in a core 3,900.08 um
wide. With the RTL of the second design review, the cluster spilled over the
column's east edge again, and global routing left 1,806 gcell edges short of
tracks in the three bands there (runs/route_base_2.rst). The column then got
another 200 um, and the outline ladder of runs/outline_2.rst and
runs/outline_3.rst later took the smallest rung that routes, u53, as the base
outline, with the rows at the core edges around the wide middle band::

    2 x 416.54 + 116.54 + 321.76 + 28.78 = 1,300.16 um (478 rows)
    20.24 + 2 x (2 x 683.1 + 40.02) + 929.66 + 262.72 = 4,025.06 um

The layout of the second full sign-off run measured 1.047 mm2 of routed cells,
which was 36.9% of the core less the memories at 3,900 um. The 42% rule then
asked for a core of 4.77 mm2, 3.78 x 1.26 mm at 3:1 (a die of 4.88 mm2), and
that outline was declared at RTL freeze as the target. Three floorplans inside
it were placed and none routes: global routing of the placed design left
33,000 to 46,000 tracks of overflow at 53 to 60% of the resource, against
1,700 at 36% for the base outline (runs/outline_declared.rst).

A second round placed the design in the 42% outline itself (3,638.60 x
1,213.12 um of core) and took the cause apart: two thirds of the overflow lay
over the memories, where the router has no free track, on the wires between
the cluster and cells that had spilled into the north band
(runs/congestion_cause.rst). Four attempts acted on it, and three went on
together: the wide middle band below, a met4 pitch four times as wide, and an
allocator whose entries form their own write positions. Together they took
the 42% outline from 64,093 to 11,032 tracks, but no outline smaller than the
base one routed without overflow: 5.21 mm2 was 72 tracks short at the
middle band's mouth east of the column (runs/outline_2.rst), and 5.276 mm2
one track (runs/outline_3.rst). The base outline is therefore the 5.348 mm2
rung u53, the smallest that routed without overflow, with about 30% routed
utilization. Its die (4,045.30 x 1,321.92 um) misses the declared one by
9.7%, which signoff/pending lists. Layouts 12 and 13 had a die of 5.494 mm2.

The narrow outline is not a variant of this flow. It is an ECO on the routed
base database (``eco/``), which cuts a strip from the east edge equal to a
tenth of the core less the memories::

    strip = 0.1 x (width x height - 2.276 mm2) / height

The base keeps room for it. ``NARROW_STRIP`` is computed in
``flow/config.mk`` (236.44 um for the base outline) and sets the east
keep-out, and no north, west or south pin lies in it. The die has a margin of
10.12 um west and east and 10.88 um north and south around the core.

Page memories
-------------

Macros keep met4 vertical (R0, MX, MY, R180), because their supply rings are
met4 verticals that the met5 straps cross and met4 is blocked over them. In R0
a memory has its write port (``din0``, ``wmask0``, two address bits) on the
south edge, its read data (``dout1``) on the north edge, the rest of the write
address and ``clk0``, ``csb0``, ``web0`` on the west edge, and the rest of the
read address and ``csb1`` on the east edge.

The north row holds the even memories, which lane 0 writes, and the south row
the odd ones. The north row faces its write pins south to the middle band,
where the write lanes run, and its read pins north to the north band, where
the capture flops stand. The south row is mirrored about x for the same
reason. In each pair the two memories are mirrored about y against each other,
so that their write address pins share the 40 um gap between them. Memory
``2k`` stands above memory ``2k+1``.

.. list-table:: Memory placement
   :header-rows: 1

   * - memory
     - row
     - orientation
     - position
     - write address pins face
     - under column groups
   * - 0
     - north
     - MY
     - west edge of the core
     - the gap to memory 2
     - 0 and 1
   * - 2
     - north
     - R0
     - 40 um east of memory 0
     - the gap to memory 0
     - 2 and 3
   * - 4
     - north
     - MY
     - east of the center column
     - the gap to memory 6
     - 4 and 5
   * - 6
     - north
     - R0
     - keep-out from the east edge
     - the gap to memory 4
     - 6 and 7
   * - 1, 3, 5, 7
     - south
     - R180, MX, R180, MX
     - below 0, 2, 4, 6
     - as above
     - as above

The west pair stands 20 um east of the west core edge (``EVB_WEST_CHANNEL``),
which leaves a channel of tapped rows beside the read address and select pins
of memories 0 and 1. With the pair flush with the edge, those pins faced the
die margin, no antenna diode could stand near them, and their nets failed the
antenna rule on the via up to met5. The east pair ends at the keep-out, which is
150 um or the strip plus 35 um, whichever is wider, counted from the base east
edge. Memories therefore keep their place in both outlines, and the narrow one
still has a tapped channel east of them. The center column is what is left
between the pairs (930 um in the base outline).

The top edge of each row lies 0.8 um above a multiple of 6.9 um, the global
routing grid, which routed well on this kit. The north row is placed first so
that the north band keeps at least 110 um, then the south row so that the
middle band keeps at least 315 um, and the south band takes the rest (117, 322
and 29 um in the base outline). The rows so stand near the north and south
core edges, and the middle band joins the center column into one cross for the
cluster. With a north band of 200 um and a middle band of 170 um the cluster
spilled along the north band, and its wires to the column crossed the north
memory row, where only the pair gaps leave tracks (runs/topology_1.rst).

Rows are cut 4 um around each memory (``EVB_MACRO_HALO``), and soft placement
blockages fill the pair gaps beside the memories, so that the placer does not
pack the channels that the address pins and met4 straps need. Soft blockages
also keep the placer out of the north band for 50 um on each side of the
center column (``EVB_MOUTH_WIDTH``, ``EVB_MOUTH_BANDS``), outside the FIFO
fences. Above the memories next to the column, that strip is the only way
between the column and each half of the north band, for the FIFO nets and the
memories' read control pins. Cluster logic that spilled into it took those
tracks and left 77 tracks of overflow at the column's north-east corner on
base layout 15. At 40 to 60 um no overflow is left, and at 100 um the logic is
pushed into the middle band's east mouth (runs/signoff_base_11.rst).

Two settings give other arrangements for trials, and their defaults give the
plan above. With ``EVB_TOPOLOGY = west`` the two rows stand as one block
against the keep-out, with 40 um gaps between all neighbours, and the west end
of the core takes the place of the center column. The column groups are then
spread evenly from the west core edge to the keep-out. With
``EVB_READ_FACING = middle`` each row is mirrored about x, so that the read
data and read clocks face the middle band and the write ports face the outer
bands. The hooks, the pins and the own checks all
take the memories, column and bands from ``flow/plan.tcl``. The planned clock
tree does not: it takes the widest gap of the north row as the column, which
is wrong for the west block. The record *Memory arrangements at 42%
utilization* compares the arrangements and band heights in the 42% outline.

Regions
-------

Regions are fences (exclusive regions). Their cells are found by instance
name, and the FIFO and APB fences also take the unnamed logic whose named
neighbours all belong to their unit (``EVB_UNIT_GROW_PASSES`` gate levels).
Each fence is sized for 50% of its cells' area (``EVB_REGION_DENSITY``), and
the FIFO and output fences, which take the port buffers after placement, for
40% (``EVB_PORT_FENCE_DENSITY``). At 50% those read 0.64 to 0.76 in layout 9,
against the density limit of 0.60.

.. list-table:: Fences
   :header-rows: 1

   * - fence
     - cells
     - place
   * - ``fifo0`` to ``fifo7``
     - ``g_group[g].u_ingress``
     - top of the north band, centered under the group's pins, 60 um deep or
       deeper where the group's share of the width is too narrow
   * - ``output``
     - registers that drive ``frame_*``
     - west edge of the middle band
   * - ``heads``
     - the arbiter's FIFO head-buffer registers alone
     - across the center column between the FIFOs of groups 3 and 4, 60 um
       below the core's top edge (``EVB_HEADS_DROP``)
   * - ``apb``
     - ``u_apb_regs``, ``u_apb_reset_sync``
     - the east keep-out over the span of the APB pins and 50 um beyond
       (``EVB_APB_MARGIN``)

The allocator, join, sequencer, arbiter and compressor have no fence. A fence
around the allocator at 55% pushed the rest of the cluster into the bands, and
a fence over the head buffers' logic made a block on which all FIFO wiring
converged (runs/route_base_1.rst). The placer's target density is 0.45, which
spreads the cluster over the column and the band ends beside it, and it places
by wire length and routability without timing weights (runs/route_base_2.rst).

The fences hold through placement, the clock tree and its repair, and are
dropped before global routing, so that antenna diodes and the routed repair's
buffers can stand beside any pin. Each port buffer joins the fence that holds
its pin after global placement and stands at the pin, so that the fences under
the pins do not push it away from them.

The head-buffer fence stood at the core's top edge until global routing
overflowed where the FIFO wiring of groups 4 to 7 met it. Lowered by 60 um,
it leaves the top rows to that wiring, and a middle band of 190 um in place of
170 um took most of the rest (runs/route_base_3.rst).

Pins
----

.. list-table:: Pins (north and south on met2, west and east on met3)
   :header-rows: 1

   * - side
     - ports
     - order
   * - north
     - ``cg_valid``, ``cg_data``, ``cg_ready``
     - group 0 west to group 7 east; each group's 34 pins spread over 200 um
       centered on its FIFO, valid first, ready last
   * - west
     - ``frame_data[63:0]``, ``frame_valid``, ``frame_ready``
     - bit 0 south, spread over the middle band
   * - south
     - ``clk``, ``rst_n``, ``bcr``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - ``clk`` under the middle of the center column with the controls 10 um
       apart beside it; a pair ``scan_in[k]``, ``scan_out[k]`` under each
       eighth of the memory span
   * - east
     - ``pclk``, ``presetn`` and the APB ports
     - around the middle of the edge, 8.16 um apart, ``prdata`` south

North, west and south pins are placed so that none lies within the keep-out,
and the narrow outline's ECO keeps them where they are. East pins move with the
east edge.

Power grid
----------

Cells use met1 rails. Straps run on met4 (vertical, 1.6 um wide, a VDD and a
VSS strap in each pitch of 108.56 um) over the logic, and on met5 (horizontal,
1.6 um at 27.2 um) over everything, memories included. The grid generator adds
a strap pair in each channel between memories that the met4 pitch misses (the
west channel and the pair gaps). The met5 straps set the static drop; the met4
straps only carry each rail's current to the nearest met5 strap, so their
pitch was widened from 27.14 um to give met2 to met4 back the tracks of the
straps and their via stacks (runs/grid_1.rst). A macro grid connects
each memory's met4 ring (``vccd1``, ``vssd1``) to the met5 straps that cross
it. The met5 straps run to the die edge and are the block's supply pins, and
the grid is fed at their ends on the west and east edges. Print those points
as sign-off power sources with ``make pdn-sources``, which writes them as
``sources.VDD`` and ``sources.VSS`` lists of ``["met5", x, y]``.

Scan
----

After the floorplan every flop is rebuilt on its scan twin of the same drive
(``dfrtp`` to ``sdfrtp``, ``dfxtp`` to ``sdfxtp``, ``dfstp`` to ``sdfstp``,
``edfxtp`` to ``sedfxtp`` and so on), with ``SCE`` on ``scan_en`` and ``SCD``
tied low. After a first global placement the flops are stitched by location
into eight chains. Each clock domain gets chains in proportion to its flops,
at least one, so the ``pclk`` flops have a chain of their own. A domain is cut
into slices from west to east and each slice is walked in vertical strips of
100 um, and the slices go to the scan port pairs in order from west to east. A
chain never ends on a synchronizer's first stage (``*stage1*``), and each
chain's last flop drives ``scan_out[k]`` through an and2 with ``scan_en``.

Running
-------

``flow/flow.mk`` runs the stock flow on the synthesized netlist and
constraints. Run it from the repository root. Results go to
``build/layout/base/``, with a database and a DEF after each stage, and a
netlist after global and after detailed placement (``3_3_place_gp.v``,
``3_place.v``). Before detailed routing, the cell contacts under met1 pins,
which the kit's abstracts leave out, are added to the cell masters as mcon
obstructions (``flow/pin_contacts.tcl``, list from ``scripts/pin_contacts.py``),
since the router otherwise merged a via's cut with the contact under the
``SET_B`` pin of ``sdfstp`` flops into one mcon too long for ``ct.1_b``
(runs/drc_ct1b.rst).

The routed layout then goes through an ECO stage (``make eco``,
``flow/eco.tcl``). Sign-off extracts it and reads its antennas (``signoff run
--only parasitics,antenna`` with ``-D layout=base``), and the ECO reads those
parasitics at the slow and fast corners, repairs slew, capacitance and hold
with every other cell locked in place, and routes the changed nets and their
antennas. In the same round it drives each memory pin that sign-off's antenna
report names from a buffer placed beside the pin (``flow/memory_pins.tcl``):
at met4 memory pins sign-off's antenna reading and the router's differ, and
on the 5.348 mm2 outline one write data net passed the router's check and
broke sign-off's (runs/outline_3.rst). It then extracts its
own result with sign-off's slow-corner rules and repeats the repair while any
slew or capacitance limit is broken (at most three more rounds), since the
first round's new nets were only estimates. Then it fills the rows again and
streams the result as the flow variant ``eco`` in
``build/layout/base/results/sky130hd/evb/eco/``. Sign-off and the own checks on
the routed design judge that layout.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - does
   * - ``floorplan``
     - outline, scan swap, pins, memories, regions, taps and grid
   * - ``place``
     - global placement with scan stitching, then ``scripts/check_place.tcl``,
       which fails on a constraint that matches nothing, an unconstrained
       endpoint or unclocked register, an illegal memory (outside the die, off
       the manufacturing grid, overlapping) and an open supply pin or grid
   * - ``place-detail``
     - detailed placement and setup repair at the slow corner
   * - ``cts``, ``global-route``, ``route``, ``layout``
     - clock tree with timing repaired against it, global routing with
       antenna repair, detailed routing with repair on the extracted wires,
       and fill, DEF, netlist and ``evb.gds`` (pins on their drawing layers,
       metal fill included)
   * - ``eco``
     - the routed ECO on sign-off's parasitics, to the final ``evb.gds``
   * - ``utilization-routed``
     - the routed utilization of the final layout against the
       specification's band
   * - ``clock-tree``
     - insertion delay and skew of each clock at every corner on sign-off's
       parasitics (``scripts/clock_tree.tcl``)
   * - ``checks``
     - utilization, density per region, congestion per band and the
       floorplan and scan targets, on the latest placed DEF
   * - ``check-floorplan``
     - the floorplan and scan targets alone
   * - ``pdn-sources``
     - the grid's feed points as TOML
   * - ``picture``
     - ``build/layout/base/layout.png`` of the routed layout, or the
       placed one before routing
   * - ``check-faults``
     - feeds every check a bad layout, setting or constraint and expects it
       to fail

.. list-table:: Check limits
   :header-rows: 1

   * - script
     - limit
   * - ``utilization.tcl``
     - 20% to 47% at placement; 40% to 44% on the routed layout
       (``utilization-routed``)
   * - ``density.tcl``
     - at most 0.60 in each band, the center column, the cluster (the column
       and the bands one group pitch to each side) and each fence
   * - ``congestion.tcl``
     - no overflow in a band or the column after a global route with the
       flow's layer adjustments (``flow/route_adjust.tcl``) and its 30 rounds;
       runs before layout 13 used five rounds and the platform's adjustment
   * - ``check_floorplan.tcl``
     - memory positions, orientations and keep-out; top edges on the 6.9 um
       grid; read and write data pins facing the bands of the arrangement;
       memory clock pins open to free core; pin sides, layers and north
       order; met1 to met5 for routing and met1, met4 and met5 for the
       grid; fences; no core logic in the keep-out; eight chains within one
       clock each; a buffered ``scan_en`` after repair

Results
-------

The first routed pass and its floorplan experiments are in
runs/route_base_1.rst, and the sign-off runs in runs/signoff_base_1.rst and
the records after it. The present floorplan and its outline ladder are in
runs/outline_2.rst, and the sections below keep the first placement runs.

The figures below come from the first placement runs (runs/place_base_1.rst), on
the netlist of commit 4213e24 (8,383 flops, all swapped to scan) with the
functional constraints, four threads each. Later runs are in runs/. They are
figures at placement: the clock tree, routing and their repair are still to
come, and the congestion figures come from a global route of five rounds.

The first run, at the minimum width of 3252.66 um, placed at 55.4% utilization
and the router's demand reached 233% of its resources, so the width was raised
to 3500.14 um. That run also showed that growing a fence over unnamed logic
with only one named neighbour pulled 9,128 cells into the APB fence. A cell
now joins a unit only where its named neighbours outnumber its unnamed ones,
which cut the APB fence to 693 cells and the placer's timing repair from 40% to
16% of the cell area.

.. list-table:: Runs at CORE_WIDTH = 3500.14 um
   :header-rows: 1

   * - figure
     - base, detailed placement
     - narrow, global placement
   * - cells, taps included
     - 81,764
     - 80,173
   * - cell area (um2)
     - 591,556
     - 590,538
   * - utilization
     - 39.1%
     - 43.4%
   * - density north, middle, south band
     - 0.39, 0.50, 0.37
     - 0.40, 0.46, 0.33
   * - density center column, cluster
     - 0.55, 0.55
     - 0.60, 0.55
   * - density FIFO fences, APB fence
     - 0.52 to 0.53, 0.11
     - 0.54 to 0.56, 0.30
   * - routing demand over resources
     - 64%
     - 78%
   * - overflow north, middle, south band, column
     - 5,680, 3,071, 889, 1,665
     - 2,926, 2,355, 943, 5,765
   * - widest net of the scan_en tree
     - 33 pins
     - 30 pins after detailed placement, at 44.2% utilization

Both runs pass the floorplan and scan checks and the placement gate. Both
fail the congestion check: overflow is left in the north band and the center
column, and over the memory rows, which the router crosses where the channels
are full. The base run took about 3 minutes through detailed placement
(first placement and stitching 54 s, global placement 37 s) and 3.5 minutes
for the checks, of which the global route took 2.5.
