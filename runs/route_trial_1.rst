Base outline, first global route trial
======================================

The detailed placement of the first base run (runs/place_base_1.rst) was routed globally with
the platform's layer adjustment of 0.2 on met1 to met5 and 50 congestion iterations allowed, to
learn whether the band overflow of the own congestion check (5 rounds) was real. The run was
stopped after 9 extra iterations, at about 10 minutes, because the overflow had stopped falling.

.. list-table::
   :header-rows: 1

   * - iteration
     - overflow (tracks)
     - gcell edges short of tracks
   * - first routes
     - 143,515
     - 38,962
   * - 1
     - 103,452
     - 33,128
   * - 7
     - 81,491
     - 30,063
   * - 8
     - 80,622
     - 28,921

Demand was 57% of the derated resources over the whole core (6.73 m of wire), with a worst gcell
edge 31 tracks over in the horizontal direction and 20 in the vertical. A count on the placed
DEF found only 80 of 63,094 signal nets whose pins lie on both sides of the north macro row, so
the overflow does not come from nets crossing the macros. It sits where the own congestion
check put it: the center column and the bands beside it, which hold the allocator (about 23,500
cells of table reads and writes), the arbiter, the sequencer and the compressor, and the north
band where the FIFO heads run to the center.

Diagnosis: the center cluster carries far more wiring than its area at 0.55 density can route,
as DR-10 warned for a narrower column. The placement density cap does not limit wire demand.

Next: reduce the allocator's wiring in the RTL (the timing restructure removes the two 32:1
entry reads from the loop), then spread the cluster wider at a lower density and judge it again
at global route before any detailed routing. No detailed routing was started.

Second trial
------------

The placement of commit e72cc7e (54,508 cells) was routed globally with the adjustments that a
flat sky130 block with SRAMs needed elsewhere (met1 0.45, met2 0.35, met3 to met5 0.1). Demand
reached 79.5% of the derated resources, and the overflow stood at 131,860 tracks after 9
congestion iterations, worse than the first trial with the stock 0.2 because met1 and met2 lose
more tracks. The run was stopped there. The block's wiring does not fit the present core at any
of these settings, so the next floorplan pass must lower the wire demand of the center cluster
or give it more area before detailed routing is tried.
