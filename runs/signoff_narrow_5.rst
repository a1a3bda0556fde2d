Narrow outline, the ECO on base layout 14 and its full sign-off
===============================================================

The narrow outline is the ECO of eco/README.rst on base layout 14 (runs/signoff_base_9.rst), the
5.348 mm2 base. A tenth of the free core area gives a strip of 227.24 um (layout 13: 236.44),
cut from the east edge: die 3,818.06 x 1,321.92 um, 5.047 mm2. The ECO moved the 1,652 cells that
stood in the strip west of the new edge (the farthest by 702 um), copied the VDD and VSS strap
pair into the 31 um channel east of the memories (at 3,786.93 and 3,797.41 um) and routed again
the 1,952 nets that it changed or that cross the copies. Its die goal stays 4,567,018 um2, the
smaller of that figure and the base die less the strip (5,047,170 um2; DR-24 in
doc/design_review.rst).

Two changes of the ECO came with layout 14:

- On this base the south met5 strap of VDD ends at 3,878.37 um, 60 um into the strip, and the
  outline stage stopped on its supply pin, which it only cut where a strap ended at the new
  core edge or the die edge. The pin is now cut at the new core edge as the strap below it is
  (commit 9dfc91a).
- The first narrow build on layout 14 (commit 9dfc91a) ran the flow's routed repair hook with
  every cell free after its own clock pass, and the hook's clock pass changed 1,794 clock cells
  and connections of the base tree. That build's full sign-off read SIGNOFF OPEN on the die goal
  alone, but ``make narrow-checks`` failed its clock tree at ss_100C_1v60: ``clk`` insertion
  3.236 ns and skew 0.640 ns against 3.2 and 0.6, the farthest sink a FIFO register of group 4
  whose leaf driver ``clkbuf_0__000570_`` the pass had taken from ``clkbuf_16`` to
  ``clkbuf_8``. Sign-off's own clock checks, which bound the port skew at 0.5 ns, passed it
  (clock skew 0.609 ns, port skew 0.408 ns). Commit df582b5 holds the base tree and the unmoved
  logic through the hook as through the clock pass; the pass then changed 45 cells, and the
  rebuilt layout reads the base tree's figures.

Runs
----

- ``make narrow`` at commit 9dfc91a in the working tree (17:22 to 17:30 UTC, beside the base
  sign-off): router setup +1.061 ns, hold +0.115 ns, 0 router violations. Its full sign-off with
  ``--record`` (17:30 to 18:15 UTC, beside the base sign-off) read:

  ::

    PASS  frozen       3 of 3 items passed, 767 s
    PASS  clocks       16 of 16 items passed, 701 s
    PASS  drc          3 of 3 items passed, 2678 s
    OPEN  goals        4 of 6 items passed, 0 s
          fail die_area_um2: 5.0472e+06 (at most 4.877e+06) [open: ...]
          fail die_area_um2: 5.0472e+06 (at most 4.567e+06) [open: ...]
    SIGNOFF OPEN evb_narrow (not signed off): 29 passed; open: goals; not applicable: rebuilt,
    levels, faults, record

  with setup +1.153 ns, hold +0.122 ns, 129.8 mW, 0.58% (10.4 mV) of static drop; its own clock
  check failed as above, so it was not taken. Commit 6147496 had written its figures to
  runs/signoff.csv; the run below replaced them.
- ``make narrow`` with the change of commit df582b5 in the working tree (18:19 to 18:24 UTC; the
  route and finish stages again):
  router setup +1.042 ns, hold +0.118 ns, 0 router violations; ``6_final.def`` SHA-256
  1234faa6.... ``signoff run --only parasitics`` on it and ``make clock-tree`` on those
  parasitics: ``clk`` 3.167 and 0.532 ns at ss_100C_1v60, 1.712 and 0.286 at tt_025C_1v80, 1.126
  and 0.187 at ff_n40C_1v95.
- Full sign-off of that layout with ``--record`` 18:33 to 19:18 UTC, 45 minutes, beside
  the base run with the release bars for its first 20 minutes:

  ::

    PASS  antenna      1 of 1 items passed, 239 s
    PASS  electrical   19 of 19 items passed, 367 s
    PASS  slack        42 of 42 items passed, 373 s
    PASS  clocks       16 of 16 items passed, 669 s
    PASS  sdc          23 of 23 items passed, 670 s
    PASS  frozen       3 of 3 items passed, 686 s
          note: pins: frozen.except allows 83 changes
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  rtl          7 of 7 items passed, 1149 s
    PASS  lvs          10 of 10 items passed, 1755 s
    PASS  drc          3 of 3 items passed, 2682 s
    OPEN  goals        4 of 6 items passed, 0 s
          fail die_area_um2: 5.0472e+06 (at most 4.877e+06) [open: ...]
          fail die_area_um2: 5.0472e+06 (at most 4.567e+06) [open: ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN evb_narrow (not signed off): 29 passed; open: goals; not applicable: rebuilt,
    levels, faults, record

  Every check passes but the die goal, which is open in signoff/pending. The ``frozen`` check
  finds no change of logic and no pin moved but the 83 east pins that ``frozen.except``
  allows. The ``rtl`` check leaves 19 of 29,556 compare points (the compressor's CRC
  registers) to 20,000 random cycles, and ``mutants`` catches 29 of 30 and 20 of 20 for
  control, with the survivor that doc/verification.rst explains. Commit c1a5fdc holds its
  figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - narrow on layout 13, runs/signoff_narrow_4.rst
     - narrow on layout 14, this record
     - base layout 14, runs/signoff_base_9.rst
   * - setup, hold slack, both modes, every corner (ns)
     - +1.59, +0.126
     - +1.163, +0.131
     - +0.962, +0.131
   * - clock insertion and skew at ss_100C_1v60 (``make clock-tree``, ns)
     - 3.113, 0.574
     - 3.167, 0.532
     - 3.169, 0.534
   * - at tt_025C_1v80, at ff_n40C_1v95 (ns)
     - 1.718, 0.312; 1.154, 0.225
     - 1.712, 0.286; 1.126, 0.187
     - 1.713, 0.287; 1.127, 0.188
   * - ``pclk`` insertion and skew at ss_100C_1v60 (ns)
     - 1.460, 0.055
     - 1.425, 0.151
     - 1.523, 0.054
   * - clock mean arrival at ss, tt, ff (sign-off, ns)
     - 2.58, 1.42, 0.95
     - 2.68, 1.47, 0.97
     - 2.68, 1.47, 0.97
   * - clock skew (sign-off), port skew (ns)
     - 0.55, 0.39
     - 0.51, 0.33
     - 0.51, 0.32
   * - clock slew at tt_025C_1v80 (ps)
     - 119.5
     - 114.0
     - 107.2
   * - electrical pins over, DRC markers, router violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (um2, sign-off), routed utilization (own check)
     - 854,142, 32.26%
     - 854,648, 33.75%
     - 853,261, 30.50%
   * - wire length (m)
     - 5.75
     - 5.97
     - 6.01
   * - power, static IR drop
     - 132.2 mW, 0.60% (10.8 mV)
     - 133.0 mW, 0.60% (10.8 mV)
     - 133.2 mW, 0.67% (12.1 mV)
   * - die
     - 5.179 mm2
     - 5.047 mm2
     - 5.348 mm2

The ``clk`` tree is the base's: with the unmoved cells held, insertion and skew differ from the
base's by at most 0.002 ns at every corner. The ``pclk`` tree moved with the APB block out of the
strip, and its skew at ss_100C_1v60 is 0.151 ns (base 0.054) within the specification's 0.6 ns.
The insertion delay keeps 0.033 ns of margin to 3.2 ns at ss_100C_1v60 and the skew 0.068 ns.

Own checks
----------

``make narrow-checks`` on the rebuilt narrow layout, with sign-off's parasitics of it
(``signoff run --only parasitics``, the same extraction as the full run's):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``, eight chains of the routed netlist
     - PASS, chains of 1,355 to 1,357 flops on ``clk`` and 162 on ``pclk``
   * - ``reset-sim``, four-state reset
     - PASS, every control output 0 in reset and known after it
   * - ``clock-tree``
     - PASS at all three corners (table above)
   * - ``narrow-utilization``
     - FAIL: 33.75% (898,235 um2 of cells and taps over 2,661,388 um2 of core less the
       memories) against 45 to 49%, open in signoff/pending
   * - ``make handoff HANDOFF_OUTLINE=narrow HANDOFF_RESULTS=build/eco/narrow``
     - 13 checks pass on the views read back (LEF 3,818.06 x 1,321.92 um); worst slacks of the
       models: setup +1.10 ns at ss_100C_1v60, hold +0.14 ns at ff_n40C_1v95
   * - ``make handoff-compare HANDOFF_OUTLINE=narrow``
     - PASS: north, west and south pins in place, every edge in the base outline's order
