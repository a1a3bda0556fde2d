Base outline, full sign-off of layout 11
========================================

Layout 11 is the first base layout with the planned clock tree (runs/clock_base_1.rst), the
router's repairs aimed at sign-off's plain tables, the lowered head-buffer fence, the 190 um
middle band, the fences under pins sized at 40%, the cell contacts given to the router as
obstructions, and the routed ECO stage on sign-off's extraction. Its flow is that of commit
4905cca with the clock tree script of that commit, and it was signed off in full in both modes at
every corner without ``--record`` (``make signoff``, 37 minutes on a shared machine).

::

  OPEN  electrical   17 of 19 items passed, 349 s
        fail slew/func/ss_100C_1v60: 8 pins over; worst load_slew62609/A 0.7301 ns (at most 0.5),
        load_slew65919/X 0.7211 ns (at most 0.5)
  FAIL  drc          3 of 4 items passed, 2204 s
        fail pending/rule/ct.1_b: nothing fails under the pending row evb:drc:rule/ct.1_b:
        remove the row
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.4942e+06 (at most 4.877e+06)
  FAIL  record       19 of 22 items passed, 0 s
  SIGNOFF FAIL evb (not signed off): 26 passed; failed: drc, record; open: electrical, goals

Every other check passed: timing in both modes at every corner, clocks, crossings, LVS,
antennas, routing, IR drop, power, equivalence, the RTL match and the bench on the netlists.

- DRC is clean. The only failure is the pending row of the ``ct.1_b`` markers, which the cell
  contacts as obstructions cured (runs/drc_ct1b.rst). The row was removed.
- The record fails because the figures moved: 845,946 um2 of cells against 921,737, setup
  +1.23 ns against +1.91 ns, 5.49 m of wire against 6.23 m.
- Electrical fails on 8 pins at the slow corner, and six of them are on buffers that the ECO's
  own round inserted on estimated wires. The ECO now extracts its result with sign-off's
  slow-corner rules and repairs again (commits c50ce7f and ed4ba7e); layout 12 is layout 11's
  flow with those rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 9
     - layout 11
   * - setup, hold slack (ns)
     - +1.91, +0.113
     - +1.23, +0.127
   * - clock latency and skew at ss_100C_1v60 (sign-off, ns)
     - 5.54, 0.72
     - 2.69, 0.43
   * - port skew (ns)
     - -
     - 0.26
   * - clock slew at tt_025C_1v80 (ps)
     - 113.5
     - 108.1
   * - cell area (um2, taps out)
     - 921,737
     - 845,946
   * - power, IR drop
     - 131.2 mW, 0.58%
     - 132.8 mW, 0.59%
   * - electrical pins over, DRC markers
     - 6, 12
     - 8, 0

The own checks were not run on layout 11, since layout 12 replaced it.
