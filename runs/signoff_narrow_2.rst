Narrow outline, the ECO on base layout 12 and its full sign-off
===============================================================

The narrow outline is now an ECO on the routed base (``make narrow``, eco/README.rst), run on
base layout 12 with the scripts of commit ed4ba7e and 4 threads (16 minutes beside the base
outline's sign-off). It cut a strip of 236.44 um from the east edge (a tenth of the core less the
memories, 3,098,930 um2, over the core height), moved the 83 east pins west with the edge,
removed 4,235 taps and 520,976 fill shapes in the strip, cut the grid at the new edge, moved the
1,710 cells of the strip west of it with every other cell locked, repaired setup on them (54
moves, 104 resizes), routed the changed nets, evened out the moved clock branches and ran the
flow's routed repair, with zero router violations at the end. The ECO was first developed on base layout 9 (tree builder's tree): there it
routed with zero router violations and passed sign-off's frozen, slack, clocks, antenna,
placement and grid checks in a partial run, and failed electrical on the 6 slow-corner pins that
layout 9 itself carried (worst 0.545 ns) and the die goal (partial run, not recorded). Its first
run on base layout 10 stopped in the place stage, because the planned clock tree's taps in the
strip were FIRM and the stage left FIRM cells where they stood (DPL-0033, five taps outside the
rows); it now moves them like any other cell, and its run on layout 11 routed clean.

It was signed off in full under its own configuration (``signoff/evb_narrow.toml``) with
``--record``:

::

  PASS  frozen       3 of 3 items passed, 620 s
        note: pins: frozen.except allows 83 changes
  PASS  electrical   19 of 19 items passed, 362 s
  PASS  slack        42 of 42 items passed, 367 s
  PASS  clocks       16 of 16 items passed, 656 s
  FAIL  drc          3 of 4 items passed, 2376 s
        fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (2495.21, 659.42) in evb
  OPEN  goals        4 of 6 items passed, 0 s
        fail die_area_um2: 5.1789e+06 (at most 4.877e+06)
        fail die_area_um2: 5.1789e+06 (at most 4.567e+06)
  SIGNOFF FAIL evb_narrow (not signed off): 28 passed; failed: drc; open: goals

The ``[frozen]`` check holds the logic and the north, west and south pins to base layout 12
(102 cells added, 1,133 resized, 1,714 moved, 8,141 nets rerouted, all allowed by ``logic``).
The one DRC marker is a met4 hole of 0.315 x 0.535 um (0.17 um2, against the rule's 0.2 um2) at
2,495.21, 659.42 um, in the middle band east of the column. Read from the GDS after the run, it is
enclosed by one net's own wiring: net18885 runs up met4 at x = 2,494.90 um, jogs east to
2,495.515 um at y = 659.005 um and climbs to an M4M5 via whose met4 pad closes the loop above.
The platform's technology LEF gives met4 no MINENCLOSEDAREA, so the router cannot see rule m4.7
at all, in the base flow as in the ECO. The likely fix is a run-time copy of that LEF with the
rule, as the memory abstract has its antenna areas; it was not tried, and the marker stands in
signoff/pending.
The die goal fails against both bounds, the locked 4.877 mm2 and the narrow outline's own
4.567 mm2, for the base outline's reason.

.. list-table::
   :header-rows: 1

   * - figure
     - base layout 12
     - narrow outline
   * - die (um)
     - 4,120.32 x 1,333.44
     - 3,883.88 x 1,333.44
   * - setup, hold slack (ns)
     - +1.24, +0.127
     - +1.26, +0.120
   * - clk mean arrival at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (ns)
     - 2.69, 1.47, 0.97
     - 2.68, 1.46, 0.96
   * - clock skew, port skew (ns)
     - 0.43, 0.26
     - 0.47, 0.27
   * - clock slew at tt_025C_1v80 (ps)
     - 108.1
     - 107.5
   * - cell area (um2, taps out)
     - 846,776
     - 836,313
   * - power, static IR drop
     - 132.8 mW, 0.59%
     - 129.4 mW, 0.51% (9.1 mV)
   * - DRC markers
     - 0
     - 1 (m4.7)

Own checks (``make narrow-checks``) on the same layout: scan shift through all eight chains and
the four-state reset pass; the clock tree passes at every corner (``clk`` 3.098 and 0.493 ns at
ss_100C_1v60, 1.685 and 0.293 ns at tt_025C_1v80, 1.102 and 0.195 ns at ff_n40C_1v95); the routed
utilization reads 31.63% against the narrow band of 45 to 49% and fails, open in
signoff/pending. The hand-off views of both outlines were built and read back
(``make handoff``), and ``handoff-compare`` found the north, west and south pins in place and
every edge in the same order.
