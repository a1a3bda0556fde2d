Memory arrangements at 42% utilization
======================================

The 42% outline (core 3,638.60 x 1,213.12 um, 4.41 mm2) holds the unchanged design at the routed
utilization that the specification asks for. Its baseline b42 keeps today's plan, two rows of
four memories around a center column of 594 um, with bands of 154, 142 and 84 um north, middle
and south. After detailed placement and its repair, the congestion check's global route of five
rounds leaves 64,093 tracks of overflow there. These runs place other arrangements of the eight
memories in the same outline and judge each the same way. They were made with the flow of commit
ea0794a, on the netlist of ``build/synth`` (55,878 cells), at 4 threads each.

Cause
-----

In b42 the cluster (allocator, arbiter, sequencer, compressor and join) fills the center column
and the middle band to 0.55 and 0.56 of their rows, and spills into the north band (0.36). A
memory obstructs met1 to met3 and most of met4, so a wire between two bands crosses a memory row
only in the column or a 40 um pair gap, and a wire across a memory has little but met5. The overflow map
of b42 lies along the column's east edge and over the memories beside the column, from the south
band up to the north band. At 42% the cluster needs most of the free area, so the arrangement
decides how large a single connected region it gets.

Arrangements
------------

Three arrangements were placed, and a fourth was ruled out.

Wide middle band (topo1)
  Both rows move to the outer edges of the core, and the middle band takes what the outer bands
  give up, for bands of 112, 232 and 36 um north, middle and south. The north band still holds the 60 um FIFO
  fences under the pins, and the south band the read pins of the south row. The column and the
  middle band form a cross of 1.38 mm2 (1.12 mm2 in b42), in which cluster cells reach each other
  without crossing a memory row. It is today's topology with other band settings.

Read ports facing the middle band (topo2)
  The read data is the widest memory traffic, 256 bits from eight memories into the sequencer,
  against two write lanes of 32 data bits, each sent along one row. With ``EVB_READ_FACING =
  middle`` each row is mirrored about x, so that the read data and the read clocks come to the
  middle band beside the cluster and each write lane runs along its outer band. Bands as topo1.

West block (topo3, topo4)
  The frame output leaves the west edge, and the compressor that drives it belongs to the
  cluster. With ``EVB_TOPOLOGY = west`` the memories form one block against the keep-out with
  40 um gaps between all neighbours, and the cluster gets the west end of the core as a column of
  575 x 1,213 um beside the output fence. The column groups are spread evenly from the west core
  edge to the keep-out. Bands as topo1, read ports facing the outer bands (topo3) or the middle
  band (topo4).

Rotated memories (not placed)
  The LEF allows it (``SYMMETRY X Y R90``), but a turned memory is 683.1 um tall, so the core
  holds one per column, and eight side by side need 3,332 um plus seven channels, more than the
  3,427 um beside the keep-out. The ring's met4 segments would also run along the met5 straps
  instead of across them. They lie 671.84 um apart, which is 24.7 strap pitches, so the macro
  grid could reach at most one of them without added straps.

Results
-------

Every run keeps the pins on their sides, the FIFO fences under their pins, the output fence at
the west edge and the APB fence in the east keep-out. Each passes the utilization, density and
floorplan checks, and fails the congestion check in every band and the column. The overflow total
is the router's. The region sums add up the overflow map, which holds at most 20,000 gcell edges,
so they cover only part of it (last row). The north and south rows are the full core width at the
height of the memories and overlap the column.

.. list-table::
   :header-rows: 1

   * - figure
     - b42
     - topo1
     - topo2
     - topo3
     - topo4
   * - topology, read ports facing
     - column, outer
     - column, outer
     - column, middle
     - west, outer
     - west, middle
   * - bands north, middle, south (um)
     - 154, 142, 84
     - 112, 232, 36
     - 112, 232, 36
     - 112, 232, 36
     - 112, 232, 36
   * - column (um)
     - 594
     - 594
     - 594
     - 575, west end
     - 575, west end
   * - cells (um2), utilization
     - 832,226, 38.93%
     - 829,263, 38.79%
     - 816,090, 38.18%
     - 836,078, 39.11%
     - 837,751, 39.19%
   * - HPWL after repair (m)
     - 4.98
     - 4.89
     - 4.94
     - 5.45
     - 5.43
   * - setup slack after repair (ns, router)
     - +0.81
     - +1.81
     - +0.82
     - +0.69
     - +1.29
   * - density middle band, column, cluster
     - 0.56, 0.55, 0.56
     - 0.48, 0.57, 0.55
     - 0.49, 0.56, 0.54
     - 0.56, 0.43, 0.44
     - 0.58, 0.44, 0.44
   * - demand / resource
     - 857k / 1,562k (54.8%)
     - 811k / 1,562k (51.9%)
     - 840k / 1,563k (53.8%)
     - 962k / 1,565k (61.5%)
     - 962k / 1,565k (61.4%)
   * - **overflow, total (tracks)**
     - **64,093**
     - **34,188**
     - **41,134**
     - **107,780**
     - **115,123**
   * - north band
     - 4,504
     - 2,711
     - 3,628
     - 2,414
     - 2,342
   * - middle band
     - 4,876
     - 7,730
     - 5,011
     - 5,532
     - 5,969
   * - south band
     - 96
     - 197
     - 421
     - 74
     - 139
   * - column
     - 3,525
     - 5,067
     - 5,401
     - 401
     - 340
   * - north row
     - 17,517
     - 12,973
     - 15,352
     - 17,734
     - 15,006
   * - south row
     - 8,956
     - 8,377
     - 9,440
     - 9,522
     - 11,487
   * - overflow in the map
     - 36,068
     - 32,041
     - 33,958
     - 35,325
     - 35,006

HPWL is the legalized wire length after the setup repair of detailed placement, and the slack is
the repair's last reading at the slow corner with ideal clocks. b42 was placed with the flow of
commit 5f5b98c. The default settings of commit ea0794a placed the same outline again as col42, to
the same ``2_floorplan.def``, ``3_3_place_gp.def``, ``3_place.def`` and ``3_place.v``, byte for
byte, and the b42 column holds col42's checks.

The wide middle band (topo1) halves the overflow, to 34,188 tracks, and lowers the routing demand
from 54.8% to 51.9% of the resources. The cluster forms a cross (picture below), the north band
falls from 0.36 to 0.29 of its rows, and the north row's share of the map falls from 49% to 40%.
What is left lies at the column's east edge. A strip 300 um wide around it (x 1,950 to 2,250 um),
from the south band to the north band, holds 44% of topo1's map against 31% of b42's. Four
fifths of it lies on nets of unnamed logic and repair buffers alone, and of the rest, four fifths
on nets with allocator cells.

Turning the read ports to the middle band (topo2) raises the total by 20% over topo1. The middle
band's share of the map falls from 24% to 15%, and that of the outer bands and both rows rises
from 76% to 85%. The likely cause is the macro's pin plan, which keeps seven of its nine read
address pins (``addr1[8:2]``) and the write controls on or near its write edge. The turn moves them
to the outer ends of the pair gaps, so the read address that the sequencer sends to all eight
memories must then cross each row. This was not traced further.

The west block (topo3, topo4) nearly doubles the overflow. Its own column stays almost clear (401
tracks, 1% of the map), but the HPWL rises by 9% and the demand to 61%, and the overflow spreads
along the whole middle band and over both rows. Every wire between the cluster and the FIFOs and
memories of the east runs up to 2.9 mm along the bands, and all of it enters the cluster through
one face. Being next to the output fence saves only the frame output's 66 wires.

.. figure:: images/topology_1_topo1.png

   topo1: rows at the outer edges, a middle band of 232 um, the cluster as a cross of column and
   middle band.

.. figure:: images/topology_1_b42.png

   b42: today's bands, the cluster in the column and the middle band and spilling into the north
   band.

.. figure:: images/topology_1_topo2.png

   topo2: as topo1 with the read ports facing the middle band.

.. figure:: images/topology_1_topo3.png

   topo3: the memories as one block against the keep-out, the cluster at the west end and along
   the middle band.

Clock tree and memory clock pins
--------------------------------

In every run each memory's ``clk0`` stands on the edge that faces its pair gap and ``clk1`` on
the edge that faces the read band, and the floorplan check finds free core 3 um beyond each of
them. The planned clock tree (``flow/clock_tree.tcl``) finds the rows, the column and the pair
gaps from the memories, and in topo1 and topo2 it finds the same column and gaps as in b42. In
topo1 its branches to the south row's ``clk1`` pins would run in a south band of 36 um, and in
topo2 the ``clk1`` pins of both rows face the middle band, where its spine runs. With the west
block all gaps are 40 um, so it would take the gap of memories 0 and 2 as the column. It would
then need the column from the plan, a trunk up the west column from the ``clk`` pin (x 297 um)
and a spine east along the middle band. No tree was built.

Commands
--------

Each run was placed, checked and drawn with the 42% outline's variables and its own settings::

  V="CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 LAYOUT_CORES=4"
  make place-detail LAYOUT_DIR=build/exp/topo1 $V EVB_BAND_NORTH=110 EVB_BAND_MIDDLE=230
  make checks LAYOUT_DIR=build/exp/topo1 $V EVB_BAND_NORTH=110 EVB_BAND_MIDDLE=230
  make picture LAYOUT_DIR=build/exp/topo1 $V EVB_BAND_NORTH=110 EVB_BAND_MIDDLE=230

topo2 adds ``EVB_READ_FACING=middle``, topo3 ``EVB_TOPOLOGY=west``, and topo4 both. col42 takes
``EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140`` alone. With two runs side by side, a placement took 2
to 3 minutes and the checks about 2. The pictures were reduced to 1,200 pixels and 64 colors with
``convert -resize 1200x -colors 64``.

``make check-floorplan`` with each run's settings passes on all five. ``make check-faults`` on
col42 caught 12 of 12 bad inputs, among them the new one, settings that turn the read ports
against the placed memories, which fails the orientation check and all 16 port-facing checks.
In the base outline, ``make place`` and ``make check-floorplan`` with the default settings, as CI
runs them, pass with the new checks.

Not run
-------

No arrangement was taken past detailed placement: no clock tree, global or detailed routing,
timing beyond the placement repair, or sign-off. The band heights of topo1 were chosen once from
the fences and pins that the outer bands hold, not swept, and b42's placement density, fences and
blockages were kept in every run. The narrow outline's ECO was not tried on any of them, though
every run keeps the keep-out and the north and south pins outside the strip. The region sums
rest on the part of the overflow that the map lists, between 30% and 94% of the total, so they
compare the shape of the overflow better than its amount.
