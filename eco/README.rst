Narrow outline ECO
==================

The narrow outline is made from the routed base database by an ECO, so that
the frozen design keeps its RTL, netlist and scripts. ``eco/narrow.tcl`` cuts
a strip from the east edge of the base layout, moves what stood in the strip
west of the new edge and routes what changed. It runs in the router, one stage
at a time, and ``eco/eco.mk`` drives it.

The strip is a tenth of the free area of the base core (the core less the
memories) over the core height, rounded to the 0.46 um site. It is computed
from the base database when the ECO runs, so the ECO follows a new base
floorplan without a change. The base keeps its east keep-out 35 um wider than
the strip (see the Floorplan document, section Page memories), so no memory
moves and a tapped channel stays east of the memories.

Running
-------

Run ``make narrow`` from the repository root. It starts from the base layout
that sign-off judges, the ``6_final.odb`` of the base flow's routed ECO
(``make eco``, flow variant ``eco``; set ``NARROW_BASE_DB`` to start from
another routed database), and writes to ``build/eco/narrow``:

=======================  ====================================================
File                     Contents
=======================  ====================================================
``1_outline.odb`` to     the database after each stage
``4_route.odb``
``6_final.odb``,         the finished layout, its DEF and its netlist
``6_final.def``,
``6_final.v``
``evb.gds``              the GDS for sign-off, merged and finished as the
                         base flow makes its own
``report.txt``           the ECO's figures from the stage logs
``logs/``                one log for each stage
=======================  ====================================================

Each stage hashes its part of ``narrow.tcl``, the hooks and settings it reads
and ``flow/config.mk``. A stage reruns when that content changes or when the
stage before it has rerun, so you can change one stage and keep the earlier
databases. A change outside the stage procedures reruns every stage. The
router runs with ``NARROW_CORES`` (4) threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - outline
     - ``1_outline.odb``
     - computes the strip, sets the new die and core, cuts the rows back to the
       new core edge, removes the taps in the strip and adds taps at the new
       row ends where a well would have none within ``NARROW_TAP_DISTANCE``
       (14 um), moves the east pins west by the strip in their order and at
       their y, and cuts the met1 rails and met5 straps at the new edges. The
       met4 straps and vias in the strip go with it.
   * - place
     - ``2_place.odb``
     - moves the cells out of the strip with every other cell held in place.
       The placer spreads the moved logic at ``NARROW_PLACE_DENSITY`` (0.55),
       the port buffers stay at their pins and each moved clock cell stands in
       the middle of its loads. The cells are legalized, the wires of the nets
       that changed or ran through the strip are removed, and those nets are
       routed globally.
   * - repair
     - ``3_repair.odb``
     - repairs setup on the global routes with every cell that did not move
       held under dont_touch
   * - route
     - ``4_route.odb``
     - reads the hole-area rules of met3 to met5 (see below), repairs
       antennas on the new global routes, gives the router the cell
       contacts under met1 pins as the flow does, routes the changed nets in
       detail, repairs the moved clock branches and runs the flow's routed
       repair and antenna loop, with every cell that did not move held under
       dont_touch in both (the clock hook is the router's, in ``tools/``)
   * - finish
     - ``6_final.*``
     - lays fillers and metal fill, counts the router's violations on the
       finished layout with the hole-area rules read and writes the DEF and
       netlist. ``evb.gds`` follows
       from the DEF.

Hole-area rules
---------------

The platform's technology LEF gives only met1 and met2 a minimum enclosed
area. The kit's sign-off deck also bounds the holes of met3 and met4 (0.2 um2,
rules ``m3.7`` and ``m4.7``) and met5 (0.14 um2, ``m5.7``). Without them the
ECO's router closed a 0.17 um2 met4 hole with one rerouted net's own jog and
via pad, which sign-off marked (runs/signoff_narrow_2.rst). The route and
finish stages therefore read ``flow/hole_rules.lef``, which states these three
limits and nothing else, through the router's hook ``tools/hole_rules.tcl``
(``NARROW_RULES_TCL``). The router's checker, run on the narrow layout of that
sign-off with the file read, finds the hole; without it, it finds none. The
router warns ``ODB-0180`` (duplicate LAYER ignored) once for each of the three
layers as it reads the file, since the layers exist already; the rules are
held all the same, as that check shows.

The base flow reads the same file before its detailed routing
(``flow/detail_route.tcl``) and in its routed ECO (``flow/eco.tcl``), through
``EVB_HOLE_RULES_TCL``. Layout 12 and the layouts before it were routed without
it and were clean of these rules at sign-off (runs/signoff_base_7.rst).

What the ECO keeps and redoes
-----------------------------

The ECO keeps the netlist, the scan chains, the memories, every cell outside
the strip in its place and every wire of a net that did not change. It redoes
only what the cut calls for:

- Rows, taps, pins and the grid at the new edge, because they ended at the old
  one. The base grid's met4 straps stand 54.28 um apart, and none lies in the
  31 um channel between the east memories and the new edge, so the rows there
  at the memories' height would lose their supply. The ECO therefore copies the
  westmost full-height VDD and VSS straps of the strip, with their via stacks,
  into the channel (at a third and two thirds of its width), and the nets whose
  wires cross them are routed again. A strap that the grid generator ended on
  a strap in the strip is cut at the new core edge, and so is its supply pin.
- Placement of the cells that stood in the strip (the APB block and the east
  ends of the bands), and global and detailed routing of their nets and of the
  nets whose pins moved.
- The clock branches that reached the strip (the pclk tree and the clk leaves
  of the APB counters). Each moved clock cell is placed among its sinks, and
  the router's clock repair then works on these branches alone. Without that
  repair the counters' clock pins read up to 0.22 ns of slew at the slow
  corner.
- Setup repair of the moved logic on its global routes. Left free, the repair
  resized 3,676 cells all over the block, so it sees the moved cells alone.
- The flow's routed repair and antenna loop, as in the base flow, because the
  new wires change the neighbours' timing; the cells that the ECO did not
  move keep their size and place in it. Left free on the 5.348 mm2
  base, its clock pass changed 1,794 clock cells and connections of the base
  tree, downsized a FIFO leaf driver and left 3.236 ns of insertion and 0.640
  ns of skew at ss_100C_1v60, over the specification's limits
  (runs/signoff_narrow_5.rst).
- Fillers and metal fill over the whole layout, since the base flow lays them
  after routing.

Checks
------

``make narrow-checks`` runs the project's own checks on the narrow layout:
scan shift and reset on its netlist, the clock tree on the parasitics of the
narrow sign-off run in ``build/signoff/narrow_eco``, and utilization with the
band ``NARROW_UTILIZATION_BAND`` (45% to 49% for now).
``make narrow-pdn-sources`` writes the grid's feed points to
``signoff/power_narrow.toml``, which ``signoff/evb_narrow.toml`` includes.

Sign the narrow layout off with its own configuration and out folder::

  signoff run signoff/evb_narrow.toml --only frozen,slack,electrical,antenna,clocks --out build/signoff/narrow_eco

Its ``[frozen]`` table holds the logic and the pins to the base database, with
the east pins excepted.
