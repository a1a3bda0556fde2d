Base outline, first placement
=============================

The first full-size netlist (47,946 cells, FIFO depth 4, commit 4213e24 RTL with the flow of
commit 0ef10e0) was placed in the base outline through detailed placement, and timed at
ss_100C_1v60 with ideal clocks and placement parasitics (``estimate_parasitics -placement``).

Outline
-------

At the planned core of 3252.66 x 1082.56 um the netlist placed at 55.4% utilization and the
global route's demand reached 233% of its resources, so the core was widened to 3500.14 um
(die 3520.38 x 1104.32 um, 3.19:1). The strip of the narrow outline, a tenth of the free area,
is then 139.84 um, and the east keep-out became the larger of 150 um and the strip plus 35 um.

.. list-table::
   :header-rows: 1

   * - figure
     - base, detailed placement
   * - utilization, cells over core less macros
     - 39.10% (own utilization script)
   * - densest region
     - 0.55 (center column and cluster)
   * - north, middle, south band density
     - 0.39, 0.50, 0.37
   * - scan chains
     - 7 on ``clk`` of about 1,175 flops, 1 on ``pclk`` of 161
   * - worst setup slack
     - -5.75 ns
   * - total negative slack
     - -12,699 ns
   * - worst hold slack
     - 0.37 ns

Failing paths
-------------

Worst setup slack per unit (report_checks to each unit's flops)::

  u_alloc.g_entry[25].count[7]/D      arrival 17.19  required 11.45  slack -5.75
  u_compressor.coded_vec[25]/D        arrival 16.73  required 11.40  slack -5.33
  g_group[1].u_ingress.ready/D        arrival 14.96  required 11.42  slack -3.54
  u_arbiter.compare_id[93]/D          arrival 15.24  required 11.82  slack -3.42
  u_sequencer.page[0]/D               arrival 15.08  required 11.85  slack -3.23

Diagnosis
---------

The allocator's worst path runs from the lane register's slot through the slot decode, the
32:1 read of the bunch table, the lane decision and the truncation compare into every entry's
hit count, 35 cells deep. The compressor's coding stage starts from the sequencer's hit-queue
head, which is not registered, so it gets only part of the cycle. The FIFO pop loop runs from
the FIFO heads in the north band to the arbiter in the center and back to every FIFO within one
cycle. The timing-driven placer inflated cell area by about 16% chasing these paths.

Fix
---

These are RTL paths and are fixed in the RTL, not by the flow: local next-state logic in each
bunch entry so that the count no longer passes the 32:1 read, a registered hand-over from the
sequencer to the compressor (one more cycle of the spare latency), and a registered head stage
in each FIFO to break the pop loop.

Not checked
-----------

Global routing at 5 rounds left overflow in every band (north 5,680, middle 3,071, south 889,
center column 1,665) and over the macro rows. Whether a full route clears it was not run. Shift
mode, hold at the fast corner and IR drop were not looked at.
