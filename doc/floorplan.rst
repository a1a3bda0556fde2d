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

The core height follows from the two memory rows and three bands of about
110 um (north), 80 um (middle) and 60 um (south)::

    2 x 416.54 + 110 + 80 + 60 = 1083 um, rounded to 398 rows = 1082.56 um

The core width follows from the rule that all standard cells (taps, tree and
repair buffers included, fill and decap left out) take 42% of the core less
the memories, whose area is 8 x 683.1 x 416.54 um = 2.276 mm2::

    width = (2.276 mm2 + cell area / 0.42) / 1082.56 um

The placement also needs a minimum width for the memories alone: four of them,
two pair gaps of 40 um, a center column of about 290 um and the east keep-out::

    4 x 683.1 + 2 x 40 + 290 + 150 = 3252.4 um

A routed cell area of 0.52 mm2 gives 3.25 mm, the same as this minimum, at
about 3:1. The first placement of the synthesized netlist needs more
(see Results), so ``CORE_WIDTH`` in ``flow/config.mk`` is 3500.14 um until the
routed area of the frozen netlist sets it.

The narrow outline cuts a strip from the east edge that equals a tenth of the
core less the memories::

    strip = 0.1 x (width x 1082.56 um - 2.276 mm2) / 1082.56 um

This gives 115 um at a width of 3.25 mm and 139.84 um at 3500.14 um, so
``NARROW_STRIP`` is computed in ``flow/config.mk`` and the utilization rises by
the factor 1/0.9 (42% to 46.7%). The die has a margin of 10.12 um west and
east and 10.88 um north and south around the core. Choose the outline with
``OUTLINE=base`` or ``OUTLINE=narrow``.

.. list-table:: Outlines with CORE_WIDTH = 3500.14 um
   :header-rows: 1

   * - outline
     - core (um)
     - strip (um)
     - east keep-out (um)
   * - base
     - 3500.14 x 1082.56
     - none
     - 174.84
   * - narrow
     - 3360.30 x 1082.56
     - 139.84
     - 174.84 from the base edge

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

The west pair is flush with the west core edge, so no row narrower than 14 um
is left there without taps; the read address pins of memories 0 and 1 are
reached through the die margin. The east pair ends at the keep-out, which is
150 um or the strip plus 35 um, whichever is wider, counted from the base east
edge. Memories therefore keep their place in both outlines, and the narrow one
still has a tapped channel east of them. The center column is what is left
between the pairs (512 um at the present width).

The top edge of each row lies 0.8 um above a multiple of 6.9 um, the global
routing grid, which routed well on this kit. The north row is placed first so
that the north band keeps at least 110 um, then the south row so that the
middle band keeps at least 80 um. The bands are then 112.84 um (north),
80.26 um (middle) and 56.38 um (south).

Rows are cut 4 um around each memory (``EVB_MACRO_HALO``), and soft placement
blockages fill the pair gaps beside the memories, so that the placer does not
pack the channels that the address pins and met4 straps need.

Regions
-------

Regions are fences (exclusive regions). Their cells are found by instance
name, and a fence also takes the unnamed logic whose named neighbours all
belong to its unit and outnumber the unnamed ones. Each fence is sized for 50%
of its cells' area (``EVB_REGION_DENSITY``).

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
   * - ``apb``
     - ``u_apb_regs``, ``u_apb_reset_sync``
     - the east keep-out less the memories and FIFO fences

The allocator, join, sequencer, arbiter and compressor have no fence. The
placer's target density of 0.60 keeps the column and the band ends beside it
below 60%, and the APB fence keeps all other logic out of the east keep-out.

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
     - around the middle of the edge, 4.08 um apart, ``prdata`` south

North, west and south pins are placed from the west core edge and the base
east edge, so they stay put in the narrow outline, and no north pin lies within
the keep-out. East pins move with the east edge.

Power grid
----------

Cells use met1 rails. Straps run on met4 (vertical, 1.6 um wide at a pitch of
27.14 um) over the logic and through the channels, and on met5 (horizontal,
1.6 um at 27.2 um) over everything, memories included. A macro grid connects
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
constraints. Run it from the repository root, with ``OUTLINE=base`` (the
default) or ``OUTLINE=narrow``. Results go to ``build/layout/<outline>/``, with
a database and a DEF after each stage, and a netlist after global and after
detailed placement (``3_3_place_gp.v``, ``3_place.v``).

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
     - repair and detailed placement
   * - ``checks``
     - utilization, density per region, congestion per band and the
       floorplan and scan targets, on the latest placed DEF
   * - ``check-floorplan``
     - the floorplan and scan targets alone
   * - ``pdn-sources``
     - the grid's feed points as TOML
   * - ``picture``
     - ``build/layout/<outline>/layout.png`` of the placed layout
   * - ``check-faults``
     - feeds every check a bad layout, setting or constraint and expects it
       to fail

.. list-table:: Check limits
   :header-rows: 1

   * - script
     - limit
   * - ``utilization.tcl``
     - 30% to 47% in the base outline, 33% to 52% in the narrow one, at
       placement
   * - ``density.tcl``
     - at most 0.60 in each band, the center column, the cluster (the column
       and the bands one group pitch to each side) and each fence
   * - ``congestion.tcl``
     - no overflow in a band or the column after a global route of five
       rounds
   * - ``check_floorplan.tcl``
     - memory positions, orientations and keep-out; top edges on the 6.9 um
       grid; pin sides, layers and north order; met1 to met5 for routing and
       met1, met4 and met5 for the grid; fences; no core logic in the
       keep-out; eight chains within one clock each; a buffered ``scan_en``
       after repair

Results
-------

These figures come from the first placement runs (runs/place_base_1.rst), on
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
