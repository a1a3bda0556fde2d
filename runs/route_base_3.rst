Base outline, repair aim and global routing
===========================================

The base outline (core 4,100.08 x 1,311.68 um) routed in layout 9, but global routing ended with
1,931 tracks of overflow that it handed to detailed routing, and the cells doubled from
synthesis to routing (runs/area_base_9.rst). These runs take the head flow of the closure work
on the same netlist (55,878 cells, RTL of commit a3b11c0), 3 or 4 threads each. Every run was
judged at global routing, with the overflow of the router's final report after its repair
passes. The router is deterministic at a fixed thread count: run h4 repeated a1 to the last
byte of every stage database.

Repair aim
----------

The router's repairs aimed at its default model of sign-off, which adds crosstalk, a 1.15 share
on late data (the design has clock gates) and port delays grown by 30%. Layout 9 read 1.5 ns
worse there than in sign-off, and the setup repair after placement started from 3,774 failing
endpoints. Run a1 aims at sign-off's plain reading of the tables, with the constraints' own 5%
derates (``set_signoff_aim -plain``, tools/README.rst).

.. list-table::
   :header-rows: 1

   * - run
     - aim
     - cells at placement (um2)
     - cells routed (um2)
     - sign-off setup / hold (ns)
   * - layout 9
     - default
     - 887,000
     - 972,733
     - +1.91 / +0.113
   * - a1
     - plain
     - 835,918
     - 901,743
     - +1.14 / +0.115

Sign-off's slack check (parasitics, slack, electrical and clocks, not recorded) passed a1 in
both modes at every corner. It failed electrical on 20 clock pins behind one allocator entry's
gate at up to 0.62 ns and the port skew at 0.557 ns, both in the tree builder's own tree, which
the planned tree replaces. The design repair against the 0.5 ns slew limit still adds about
0.12 mm2. Runs a2 and a3 placed with the limit at 1.0 and 0.75 ns (703,000 and 735,000 um2 at
placement), but the limit was kept, since sign-off's electrical check reads it.

Global routing
--------------

a1 left 1,863 tracks of overflow, in two spots at the east edge of the center column: the top of
the north band, where the FIFO wiring of groups 4 to 7 meets the head-buffer fence at the core's
top edge, and the mouth of the middle band, where the cluster's wiring to memories 4 to 7 leaves
the column. Most nets there are repair buffers' nets and the allocator's entry registers.

.. list-table::
   :header-rows: 1

   * - run
     - change from a1
     - overflow, first route
     - overflow, final
     - cell density at the middle band's east mouth
   * - a1, h4
     - none; h4 with 100 rip-up rounds
     - 2,132
     - 1,863
     - -
   * - h5
     - head-buffer fence 60 um below the top edge
     - 666
     - 559
     - 0.28
   * - h6
     - h5 and a middle band of 190 um (the south band gives 20 um)
     - 212
     - 200
     - 0.25
   * - h7, h8
     - h6 with a middle band of 210 um, north band 190 or 200 um
     - 678, 573
     - 697, 802
     - 0.31, 0.30
   * - h9
     - h6 with soft blockages over the first 40 um of the middle band beside the column
     - 1,471
     - 1,550
     - 0.28
   * - h1
     - a1 with blockages at 30% density over 60 um of the north and middle bands beside
       the column
     - 16,248
     - -
     - -
   * - h10
     - h6 at placement density 0.40
     - 264
     - 236
     - 0.31
   * - h11
     - h6 with fences under pins sized at 0.40 (see below)
     - 1,378
     - 1,418
     - 0.40
   * - h12, h13
     - h11 and h6 with the placer's routability target at 0.8
     - 10,760, 3,167
     - 10,527, 3,478
     - 0.40, 0.37
   * - h14, h15
     - h6 and h11 with 30 um more column
     - 747, 668
     - 727, 770
     - 0.41, 0.27

More rip-up rounds change nothing (the router stops at round 20 either way). Lowering the
head-buffer fence cleared the top of the north band in every run. What is left sits in a strip
about 40 um wide over the column's east edge in the middle band. It follows the cells that the
placer puts there (0.25 to 0.41 of the rows), and small changes elsewhere move it by a factor of
four either way. Blockages and a lower routability target pushed cells into the strip's edges
and made it worse. The FIFO fences are sized at 0.40 (h11) so that they meet the density limit
of 0.60 once the port buffers join them, which costs the north band room.

Routed ECO stage
----------------

The ECO stage (``make eco``, ``flow/eco.tcl``) was first run on a1 with the parasitics of the
sign-off run above. Its first try stopped in detailed placement (DPL-0036), since the fill
cells still covered the rows: ``remove_fillers`` had left them, and the stage now deletes the
flow's fill masters by name. The second try inserted 307 buffers and 8 hold buffers and routed to
zero router violations in 43 seconds of repair and routing, but 20 clock pins behind one
allocator gate stayed at up to 0.62 ns, since the design repair does not touch clock nets; the
planned tree removed those (runs/clock_base_1.rst).
