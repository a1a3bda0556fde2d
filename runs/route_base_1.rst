Base outline, first pass to routing
===================================

This pass took the trial netlist of commit 251aa70 (54,969 cells, FIFO depth 4) from placement
through timing repair, the clock tree and global routing, and then to detailed routing, fill and
GDS. It was run with the flow of commit 1b3d6f3 on 8 threads. The floorplan experiments below
were judged at global routing, each from a fresh floorplan in its own build folder.

Timing repair after placement
-----------------------------

The -3.20 ns of the second timing round (runs/place_base_2.rst) came from the placement stage,
where only slew and capacitance had been repaired. Its worst path drove 0.06 pF of wire from an
``or4_2`` (2.16 ns in one stage) behind a chain of repair inverters. A setup repair at the slow
corner after detailed placement met the clock::

  worst slack max 0.62
  tns max 0.00
  Design area 3078687 um^2 60% utilization.

The repair sizes almost every cell, so the standard-cell area grew from about 0.69 to 0.80 mm2.
With the clock tree built, and setup and hold repaired against it with the port budgets read
again, the worst setup slack was +2.49 ns and the worst hold slack +0.10 ns (the hold margin),
both on placement wires. These figures come from the flow's own timer with one slow and one fast
corner. Sign-off's figures on extracted wires are in the sign-off record.

Floorplan at global routing
---------------------------

The first outline (3,500 x 1,082 um core) left the allocator cluster about 0.7 mm2 of cells in a
524 um center column, so the cluster spilled into the bands between the memory rows. There every
wire across the block must run horizontally between the macros, and the router reported::

  [WARNING GRT-1285] 4009 nets must cross the edge of the area from (1407.6, 0.0)
  to (1904.4, 1251.8) um, but at these settings the router counts 2668 tracks across it

A count of those nets by their driver found cluster logic (table entries, head buffers, command
registers, unnamed gates), not memory or FIFO buses, as the bulk. Each experiment below changed
one cause and was judged by the overflow left after 30 congestion iterations.

.. list-table::
   :header-rows: 1

   * - core (um)
     - bands north, middle (um)
     - change
     - overflow (tracks)
     - edges short of tracks
   * - 3,500 x 1,230
     - 160, 130
     - taller bands
     - 81,260
     - 22,204
   * - 3,900 x 1,101
     - 120, 90
     - wider center column
     - 33,629
     - 10,400
   * - 3,900 x 1,230
     - 160, 130
     - both
     - 8,483
     - 428
   * - 4,100 x 1,230
     - 160, 130
     - a wider column still
     - 9,253
     - 1,475
   * - 3,900 x 1,312
     - 200, 170
     - taller bands again
     - 6,780
     - 17
   * - 3,900 x 1,312
     - 200, 170
     - APB pins at twice the pitch, lighter layer reserves (the outline taken)
     - 9,537
     - 1,037
   * - 3,900 x 1,312
     - 200, 170
     - fences grown over unnamed logic, head buffers included
     - 30,145
     - 5,066
   * - 3,900 x 1,312
     - 200, 170
     - fences grown, head buffers as registers only
     - 16,555
     - 290

   * - 3,900 x 1,312
     - 200, 170
     - allocator fenced across the column at 55%
     - 33,565
     - 5,030
   * - 3,900 x 1,312
     - 200, 170
     - APB fence over the span of its pins, FIFO and APB fences with their logic, density 0.38
     - 31,185
     - 3,814
   * - 3,900 x 1,312
     - 200, 170
     - the same at density 0.45 (taken, commit 0445e94)
     - 8,123
     - 0

Fencing the logic around the FIFO head buffers made a dense block at the top of the column on
which all FIFO wiring converged, and an APB fence over the whole east strip lengthened the APB
block's wires. Left with only its registers fenced, the APB block's logic piled up against the
fence's west edge at the corner of the middle band, a third of the overflow of the outline run.
The fence now covers the span of the APB pins with the logic included, which cleared that
corner. The allocator alone is about 32,000 cells and 0.30 mm2, and a fence around it at 55%
pushed the rest of the cluster into the bands. Placement density 0.45 spread the cluster enough
that no gcell edge is short of free tracks; at 0.38 the wires grew longer than the room gained.

The overflow left (8,123 tracks, 0.4 tracks on a crowded edge) sits in the three bands at the
east edge of the center column, where the allocator's tables still spill out. The router rated
it as likely to close, so the flow hands it to detailed routing (``-allow_congestion``) rather
than stopping, which is a deliberate exception to starting detailed routing only without
overflow.

Clock tree
----------

The tree builder's tree for clk has 9 to 10 levels of ``clkbuf_8`` and ``clkbuf_16``, about
0.45 to 0.5 ns each at ss_100C_1v60, because it joins branches in twos. Its insertion delay on
placement wires was 4.2 to 4.6 ns with 290 to 390 ps of skew, over the 3.2 ns of the plan.
Larger sink clusters, a clkbuf_16 root, a skew bound, copied clock gates and a slew target left
it between 3.6 and 5.3 ns. The open tree builder on the same placement gave 3.2 to 7.0 ns. The
planned trunk and spine have not been built, so the insertion delay is open.
