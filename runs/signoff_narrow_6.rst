Narrow outline, the ECO on base layout 15 and its full sign-off
===============================================================

The narrow outline is the ECO of eco/README.rst on base layout 15 (runs/signoff_base_10.rst),
which holds the mended RTL of commit 81695b2 in the 5.348 mm2 base. The strip is 227.24 um, as on
layout 14, and so are the die (3,818.06 x 1,321.92 um, 5.047 mm2), the 83 east pins moved with the
edge and the strap pair copied into the channel east of the memories. No change of the ECO came
with this base.

``make narrow`` in the worktree (05:05 to 05:07 UTC, from the outline stage on): 1,751 cells moved
out of the strip (the farthest by 768 um), 79 moved and 62 resized by the repair, router setup
+1.023 ns and hold +0.098 ns, no router violation; ``6_final.def`` SHA-256 ee4c515e....

Full sign-off with ``--record`` (``signoff run signoff/evb_narrow.toml --record``, 05:10 to
05:48 UTC, 37 minutes, beside the base outline's sign-off):

::

  PASS  frozen       3 of 3 items passed, 682 s
  PASS  clocks       16 of 16 items passed, 629 s
  PASS  routing      6 of 6 items passed, 875 s
  PASS  ir           2 of 2 items passed, 909 s
  PASS  lvs          10 of 10 items passed, 1545 s
  PASS  drc          3 of 3 items passed, 2234 s
  OPEN  goals        4 of 6 items passed, 0 s
        fail die_area_um2: 5.0472e+06 (at most 4.877e+06) [open: ...]
        fail die_area_um2: 5.0472e+06 (at most 4.567e+06) [open: ...]
  SIGNOFF OPEN evb_narrow (not signed off): 29 passed; open: goals; not applicable: rebuilt,
  levels, faults, record

Every check passes but the die goal, the frozen logic and pins included.

.. list-table::
   :header-rows: 1

   * - figure
     - narrow on layout 14 (runs/signoff_narrow_5.rst)
     - narrow on layout 15
   * - setup slack, every mode and corner (ns)
     - +1.163
     - +1.153
   * - hold slack, every mode and corner (ns)
     - +0.131
     - +0.105
   * - clock slew at tt_025C_1v80 (ps)
     - 114.0
     - 104.7
   * - static IR drop
     - 0.60% (10.8 mV)
     - 0.62% (11.2 mV)
   * - power in the workload (mW)
     - 133.0
     - 138.4
   * - cell area (um2, sign-off)
     - 854,648
     - 925,237
   * - wire length (m)
     - 5.97
     - 6.10

Own checks (``make narrow-checks``) on the same layout and sign-off's extraction of it: scan shift
passes on all eight chains, the four-state reset run finds every control output 0 in reset and
known after it, and the clock check passes at every corner, ``clk`` 3.115/0.553 ns at
ss_100C_1v60, 1.691/0.283 at tt_025C_1v80 and 1.112/0.179 at ff_n40C_1v95, ``pclk``
1.278/0.125 at ss_100C_1v60. The routed utilization fails at 36.40% (968,824 um2) against 45 to
49%, as listed in signoff/pending.

``make handoff`` for the narrow outline writes and reads back its views: 13 checks pass (LEF and GDS
3,818.06 x 1,321.92 um, 442 pins), the models' worst slacks are setup +0.95 ns at ss_100C_1v60
and hold +0.10 ns at ff_n40C_1v95, and ``make handoff-compare`` finds the pins in the base
order, with the north, west and south pins in place and the 83 east pins moved with the edge.
