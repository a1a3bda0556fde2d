Declared outline, three placements
==================================

The outline declared at RTL freeze allows a die of 4,877,000 um2 at about 3:1, against the
5,494,000 um2 (4,120.32 x 1,333.44 um) of the base outline. Three floorplans inside that die
were placed with the head flow (the router's timing aim at sign-off's plain tables, see
runs/route_base_3.rst) and judged at detailed placement by the own checks, since the congestion
check routes the placed design globally with five rip-up rounds. None routes. The base outline,
placed the same way, is the reference.

.. list-table::
   :header-rows: 1

   * - placement
     - die (um)
     - core (um)
     - column (um)
     - bands N / M / S (um)
     - change
     - cells (um2)
     - utilization
     - HPWL (m)
     - demand / resource
     - overflow (tracks)
   * - base (a1)
     - 4,120.32 x 1,333.44
     - 4,100.08 x 1,311.68
     - 996
     - 200 / 170 / 108
     - none
     - 835,918
     - 27.0%
     - 4.81
     - 822k / 2,279k (36%)
     - 1,699
   * - A (f1)
     - 3,814.32 x 1,278.40
     - 3,794.08 x 1,256.64
     - 730
     - 180 / 150 / 92
     - the plan scaled into the declared die
     - 894,480
     - 35.9%
     - 6.38
     - 1,085k / 1,831k (59%)
     - 40,073
   * - B (g1)
     - 3,481.28 x 1,400.80
     - 3,461.04 x 1,379.04
     - 412
     - 150 / 300 / 96
     - a 300 um middle band, so that the cluster forms a cross along the write lanes
     - 893,464
     - 35.8%
     - 6.30
     - 1,089k / 1,826k (60%)
     - 46,244
   * - C (g2)
     - 3,814.32 x 1,278.40
     - 3,794.08 x 1,256.64
     - 730
     - 180 / 150 / 92
     - A with a placement density of 0.38 against 0.45, to spread the cluster
     - 876,667
     - 35.2%
     - 5.66
     - 973k / 1,830k (53%)
     - 33,651

Two further placements show the trend: 3,599.96 um of core (f3, column 554 um) left 38,916
tracks of overflow at 53% demand, and 3,406.76 um (f2, column 381 um, 43.3% utilization at
placement, the plan's 42% rule) 61,717 at 69%. The overflow lies in the north band and the pair
gaps at the height of the memory rows, where every wire between the cluster and the bands must
pass, and in the column.

The cause is the cluster. The allocator, arbiter, sequencer, compressor and join hold 84% of the
synthesized area (runs/area_base_9.rst), and their wiring demand follows them into whatever
area holds them. In the base outline they fill a column of 996 um at about half density and the
demand stays at 36% of the tracks. Every declared-outline floorplan takes at least a quarter of
that column away, or moves the cluster into the bands (B) where the write lanes and read data
already run, and demand reaches 53 to 60% of a resource that the memories cut to 80%. Placement
density does not spread it enough (C). The die goal therefore stays open, and the base outline
keeps its 4,100 um core. A floorplan inside the declared die would need less wiring in the
cluster (the bunch table's two 32:1 entry reads) or memories that give more tracks over them.

.. figure:: images/declared_a.png

   Placement A: the cluster fills a 730 um column and spills along the north and middle bands.

.. figure:: images/declared_b.png

   Placement B: a 300 um middle band, the cluster in a cross.

.. figure:: images/declared_c.png

   Placement C: A at placement density 0.38.

Not run: clock tree, routing and sign-off on any of these, since the plan routes only from a
global route without overflow.
