Narrow outline, the ECO on base layout 16 and its full sign-off
===============================================================

The narrow outline is the ECO of eco/README.rst on base layout 16 (runs/signoff_base_11.rst),
which holds the mended RTL of commit 81695b2 in the 5.348 mm2 base with the north band's mouths
kept free of cells. The strip (227.24 um), the die (3,818.06 x 1,321.92 um, 5.047 mm2), the 83
east pins moved with the edge and the strap pair copied into the channel east of the memories
are those of the narrow ECO on layout 15 (runs/signoff_narrow_6.rst). No change of the ECO came
with this base.

``make narrow`` at commit 0b82d2c (20:27 to 20:30 UTC, from the outline stage on): 1,907 cells
moved out of the strip (the farthest by 657 um), 20 moved and 95 resized by the repair, router
setup +1.118 ns and hold +0.112 ns, no router violation; ``6_final.def`` SHA-256 4cd59c9f....

The first full sign-off with ``--record`` ran beside the base outline's from 20:30 UTC. The
kernel's out-of-memory handler stopped it after 15 minutes, once ``corners`` had passed, with
both sign-offs' checks of the routed layouts in memory. It was run again alone
(``signoff run signoff/evb_narrow.toml --record``, 21:32 to 22:42 UTC, 70 minutes, with the base
outline's own checks and hand-off views beside it for the first 15 minutes):

::

  PASS  electrical   19 of 19 items passed, 446 s
  PASS  slack        42 of 42 items passed, 460 s
  PASS  clocks       16 of 16 items passed, 850 s
  PASS  frozen       3 of 3 items passed, 957 s
  PASS  routing      6 of 6 items passed, 1235 s
  PASS  ir           2 of 2 items passed, 1471 s
  PASS  lvs          10 of 10 items passed, 2699 s
  PASS  drc          3 of 3 items passed, 4133 s
  OPEN  goals        4 of 6 items passed, 0 s
        fail die_area_um2: 5.0472e+06 (at most 4.877e+06) [open: ...]
        fail die_area_um2: 5.0472e+06 (at most 4.567e+06) [open: ...]
  SIGNOFF OPEN evb_narrow (not signed off): 29 passed; open: goals; not applicable: rebuilt,
  levels, faults, record

Every check passes but the die goal, the frozen logic and pins included. The equivalence check
notes that 18 of its 31,962 compare points (the compressor's CRC registers) rest on 20,000
random cycles and not on a proof.

.. list-table::
   :header-rows: 1

   * - figure
     - narrow on layout 15 (runs/signoff_narrow_6.rst)
     - narrow on layout 16
   * - setup slack, every mode and corner (ns)
     - +1.153
     - +1.123
   * - hold slack, every mode and corner (ns)
     - +0.105
     - +0.102
   * - clock skew (sign-off), port skew (ns)
     - -
     - 0.50, 0.29
   * - clock slew at tt_025C_1v80 (ps)
     - 104.7
     - 107.3
   * - static IR drop
     - 0.62% (11.2 mV)
     - 0.60% (10.8 mV)
   * - power in the workload (mW)
     - 138.4
     - 137.5
   * - cell area (um2, sign-off)
     - 925,237
     - 913,183
   * - wire length (m)
     - 6.10
     - 5.82

Own checks (``make narrow-checks``, 22:43 to 22:50 UTC) on the same layout and sign-off's
extraction of it: scan shift passes on all eight chains, the four-state reset run finds every
control output 0 in reset and known after it, and the clock check passes at every corner,
``clk`` 3.032/0.522 ns at ss_100C_1v60, 1.667/0.274 at tt_025C_1v80 and 1.101/0.175 at
ff_n40C_1v95, ``pclk`` 1.206/0.055 at ss_100C_1v60. Its skew at ss keeps 0.078 ns of margin to
the specification's 0.6 ns (narrow on layout 15: 0.553 ns). The insertion is the base's, but the
nearest sink is now a ``clk`` register of the APB block at the moved east edge
(``u_apb_regs.snapshot[23]``, 2.510 ns, against 2.579 ns in the base, whose skew is 0.453 ns). The routed utilization fails at 35.95%
(956,770 um2) against 45 to 49%, as listed in signoff/pending.

``make handoff HANDOFF_OUTLINE=narrow HANDOFF_RESULTS=build/eco/narrow`` writes and reads back
its views, each corner's timing model in a session of its own: 13 checks pass (LEF and GDS
3,818.06 x 1,321.92 um, 442 pins). The models' worst slacks are setup +0.96 ns at
ss_100C_1v60 and hold +0.11 ns at ff_n40C_1v95, and ``make handoff-compare`` finds the pins in
the base order, with the north, west and south pins in place and the 83 east pins moved with the
edge.

Not run on this layout: ``signoff run --release`` and ``make signoff`` from a clean clone.
