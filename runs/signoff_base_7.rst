Base outline, full sign-off of layout 12
========================================

Layout 12 is layout 11's flow (runs/signoff_base_6.rst) with the routed ECO that extracts its own
result and repairs again (commits c50ce7f and ed4ba7e). It was built with the scripts of commit
ed4ba7e in a folder of its own and moved to ``build/layout/base``; the flow repeats a stage
database to the byte at a fixed thread count (runs/route_base_3.rst). It was signed off in full
in both modes at every corner with ``--record`` (``signoff run signoff/evb.toml --record``, 41
minutes beside the narrow outline's ECO), and the figures in runs/signoff.csv are this run's.

::

  PASS  electrical   19 of 19 items passed, 376 s
  PASS  slack        42 of 42 items passed, 392 s
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 2462 s
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.4942e+06 (at most 4.877e+06)
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
  levels, faults, record

Every check passes but the die goal, which stays in signoff/pending with its three placements
(runs/outline_declared.rst).

The ECO's first round on sign-off's parasitics of the routed layout inserted 189 buffers. Its
extraction with sign-off's slow-corner rules then found 27 slew violations (up to 0.72 ns, the
pins that sign-off had failed in layout 11), and three more rounds inserted 120 buffers. They left
15 pins of clock spine and branch nets at 0.50 to 0.51 ns by the router's extraction, which the
design repair does not touch, and which sign-off reads within 0.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 9
     - layout 12
   * - setup, hold slack, both modes, every corner (ns)
     - +1.91, +0.113
     - +1.24, +0.127
   * - clock mean arrival at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (ns)
     - 5.54, -, -
     - 2.69, 1.47, 0.97
   * - clock skew (sign-off), port skew (ns)
     - 0.72, -
     - 0.43, 0.26
   * - clock slew at tt_025C_1v80 (ps)
     - 113.5
     - 108.1
   * - electrical pins over, DRC markers
     - 6, 12
     - 0, 0
   * - cell area (um2, taps out)
     - 921,737
     - 846,776
   * - wire length (m)
     - 6.23
     - 5.49
   * - power, static IR drop
     - 131.2 mW, 0.58%
     - 132.8 mW, 0.59% (10.6 mV)
   * - die
     - 5.494 mm2
     - 5.494 mm2

Own checks
----------

``make own-checks`` ran on the same layout and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``, shift through all eight chains of the routed netlist
     - PASS
   * - ``reset-sim``, four-state reset
     - PASS, every control output 0 in reset and known after it
   * - ``clock-tree``, clk insertion and skew (pclk)
     - PASS: 3.101 and 0.456 ns at ss_100C_1v60 (1.415, 0.039), 1.688 and 0.274 ns at
       tt_025C_1v80 (0.791, 0.020), 1.108 and 0.186 ns at ff_n40C_1v95 (0.530, 0.013)
   * - ``utilization-routed``
     - FAIL: 28.97% against 40 to 44%, open in signoff/pending

The clock-tree check failed layout 9 at two corners (6.36 ns at ss_100C_1v60), and the
utilization check fails here, so both are seen to fail on a bad layout.

.. figure:: ../doc/images/layout_base_routed.png

   Layout 12 with its clock tree: the spine along the middle band, branches in the pair gaps.
