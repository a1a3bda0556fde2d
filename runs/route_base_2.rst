Base outline, reviewed RTL to routing
=====================================

The six cases of the plan's second review (doc/design_review.rst, DR-14 to DR-19) changed the
APB block, the arbiter, the allocator, the sequencer and the compressor (RTL of commit a3b11c0).
Synthesis gave 55,878 cells against 54,969 at the RTL of the first routed pass, and met the
clock by its own estimate of the layout with 0.02 ns to spare. The clock gate wrapper now uses
``sdlclkp_4`` (commit bf9efac). Each layout below was built from a fresh floorplan on 8 threads
unless the table says 4 or 6, and was judged at global routing.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - core (um)
     - change
     - overflow (tracks)
     - gcell edges short
     - peak
   * - h1, head flow of the first pass
     - 251aa70
     - 3,900 x 1,312
     - none
     - 16,248
     - 219
     - 153% at 2912, 1076
   * - 5a
     - a3b11c0
     - 3,900 x 1,312
     - none
     - 26,608
     - 3,217
     - 334% at 2249, 110
   * - e1 (4 threads)
     - a3b11c0
     - 3,900 x 1,312
     - placement density 0.40
     - 34,556
     - 3,732
     - 210% at 2912, 290
   * - e2 and 5b
     - a3b11c0
     - 3,900 x 1,312
     - placement without timing weights
     - 16,460
     - 1,806
     - 463% at 2249, 1090
   * - e3 (4 threads)
     - a3b11c0
     - 3,900 x 1,366
     - as e2, bands of 230 and 190 um
     - 18,376
     - 2,142
     - 252% at 2249, 1118
   * - e6 (6 threads) and 5c
     - a3b11c0
     - 4,100 x 1,312
     - as e2, center column 200 um wider
     - 2,112
     - 0
     - 135% at 2415, 1118

In layout 5a the overflow sat in all three bands within 200 um east of the center column's edge
(x = 2,249 um), and the router rated it unlikely to close. A count of the nets in the north
band's hot gcells found 5,180 nets, 4,415 of them between unnamed cells with a median span of
79 um. The cells there are cluster logic, with about 1,900 of the placement repair's rebuffer
cells, that the placer had spread out of the column into the bands, not long buses. Detailed
routing of 5a went from 56,881 violations to 71,913 in its first two iterations and was stopped.

Placement without timing weights drew less of the cluster into the mouths of the bands and
halved the overflow, and the repair after detailed placement still met the clock on placement
wires (+0.44 ns). Detailed routing of 5b went from 65,745 violations to 9,130 in five iterations
and then stalled between 8,300 and 9,500, so it was stopped too. A lower density spread the
cluster further into the bands, and taller bands moved the memories without freeing the mouth.
The center column then got 200 um more (commit 86db7f9), which took
the overflow to 2,112 tracks with no gcell edge short, and that outline was taken.

Detailed routing of layout 5c
-----------------------------

Detailed routing of the 4,100 um outline (flow of commit 86db7f9, 8 threads) went from
22,250 violations to 4,417 in five iterations, to 7 at the first repair start and to 0. The
routed repair then took setup, hold, slew and capacitance on the extracted routes in rounds,
each routed again (up to 1,010 violations in a round's first pass, back to 0 or a few by its
end), and its last detailed route ended with 0 violations. Routing and repair took 7 minutes,
the whole flow to GDS about 17. The flow's own timer then read::

  worst slack max 0.37
  worst slack min 0.06
  tns max 0.00

Sign-off's reading of this layout is in runs/signoff_base_3.rst.
