Base outline, full sign-off of layout 13
========================================

Layout 13 is the base outline rebuilt from the placement that routed in the outline ladder
(u55 of runs/outline_2.rst): the memory rows at the north and south core edges with a middle band
of 336 um, met4 straps at 108.56 um, and the RTL whose allocator entries form their own write
positions (runs/rtl_table_split.rst, 55,240 cells). The flow reads the hole-area rules before
detailed routing and in its routed ECO, routes without ``-allow_congestion``, and pins its
floorplan and placement stages at four threads, so that the flow's ``3_place.def`` is u55's to
the byte (SHA-256 c89bfebe...). It was built by ``make eco`` with the flow of commit 79f1a82 and
signed off in full in both modes at every corner with ``--record`` (``signoff run
signoff/evb.toml --record``, 43 minutes, beside the runs of the narrow outline's ECO).

::

  PASS  electrical   19 of 19 items passed, 387 s
  PASS  slack        42 of 42 items passed, 394 s
  PASS  power        4 of 4 items passed, 503 s
  PASS  lvs          10 of 10 items passed, 1412 s
  PASS  drc          3 of 3 items passed, 2185 s
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.4942e+06 (at most 4.877e+06)
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
  levels, faults, record

Every check passes but the die goal, as on layout 12.

The flow
--------

The congestion check on the placed layout now passes, with no overflow in any band or the
column (23 s of global routing with the flow's settings). The flow's own global routing after the
tree ended its rip-up at round 26 with 84 tracks over the adjusted capacity on 82 gcell edges, all
of which still had free tracks (``GRT-9010``), against 1,720 in layout 12, and went on without
``-allow_congestion``. Detailed routing took 1.5 minutes, against 11 for layout 12, and ended
with no violation. The routed ECO's three rounds on its own extraction each found 5 slew
violations, on clock nets that the design repair leaves alone; sign-off reads none.

The tree script built 4 roots, 22 spine drivers, 79 branches and 110 taps for the 9,513 clock
pins, and placed 198 clock gates and gate copies among their registers. One tap whose sinks lay on
two sides of a memory corner came out on the memory, and the script now moves it out as it moves
gates (commit 14a9e7f).

.. list-table::
   :header-rows: 1

   * - figure
     - layout 12
     - layout 13
   * - overflow, congestion check at placement (tracks)
     - 2,075 (five rounds, flat 0.2)
     - 0 (the flow's settings)
   * - overflow after the flow's global routing (tracks over the adjusted capacity)
     - 1,720
     - 84, no gcell edge short of tracks
   * - setup, hold slack, both modes, every corner (ns)
     - +1.24, +0.127
     - +1.60, +0.128
   * - clock insertion and skew at ss_100C_1v60 (``make clock-tree``, ns)
     - 3.101, 0.456
     - 3.112, 0.575
   * - at tt_025C_1v80, at ff_n40C_1v95 (ns)
     - 1.688, 0.274; 1.108, 0.186
     - 1.717, 0.311; 1.154, 0.225
   * - clock mean arrival at ss, tt, ff (sign-off, ns)
     - 2.69, 1.47, 0.97
     - 2.58, 1.42, 0.95
   * - clock skew (sign-off), port skew (ns)
     - 0.43, 0.26
     - 0.55, 0.38
   * - clock slew at tt_025C_1v80 (ps)
     - 108.1
     - 119.5
   * - electrical pins over, DRC markers, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (um2, taps out), routed utilization
     - 846,776, 28.97%
     - 853,371, 29.18%
   * - wire length (m)
     - 5.49
     - 5.80
   * - power, static IR drop
     - 132.8 mW, 0.59% (10.6 mV)
     - 132.3 mW, 0.67% (12.0 mV)
   * - mutants caught, overall and control; lines and branches covered
     - 29 of 30, 20 of 20; 99.9%, 99.6%
     - 29 of 30, 20 of 20; 99.9%, 99.4%
   * - die
     - 5.494 mm2
     - 5.494 mm2

The static drop rose by 1.4 mV with the met4 straps four times as far apart, as the budget of
runs/grid_1.rst expected, and stays under a quarter of the 3% limit. The skew grew by 0.12 ns: the
wide middle band moves the north and south bands to the core edges, and the branches to the FIFO
gates under the north pins and to the south row's read capture are longer. Its margin to 0.6 ns is
0.025 ns by the own check and 0.05 ns by sign-off's, and the insertion delay's 0.088 ns. Branch
coverage fell from 99.6% to 99.4% by the branch that runs/rtl_table_split.rst names: the control
gates open only for an update or a clear, so the hold case of the control fields is no longer
reached.

Clock tree by stage
-------------------

``make clock-tree`` prints the farthest sink's path by stage; the segments add up to the total.
At ss_100C_1v60, to a FIFO register of group 4 behind its half-entry gate:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ns)
     - layout 13 (ns)
   * - pin to the root's output (four roots)
     - 0.65
     - 0.618
   * - trunk to the spine driver's output
     - 0.65
     - 0.620
   * - spine to the branch's output
     - 0.65
     - 0.649
   * - branch to the clock gate's output
     - 0.55
     - 0.577
   * - gate to the leaf buffer's output
     - 0.40
     - 0.370
   * - leaf buffer to the register's clock pin
     - 0.30
     - 0.277
   * - total
     - 3.20
     - 3.112

The branch segment is 0.027 ns over its share, and the gate and leaf segments give it back.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make checks`` on ``3_place.def``: utilization, density, congestion, floorplan
     - PASS: 27.16% at placement, densities at most 0.566 (FIFO 1 fence), no overflow
   * - ``scan-sim``, eight chains of the routed netlist
     - PASS, chains of 1,355 to 1,357 flops on ``clk`` and 162 on ``pclk``
   * - ``reset-sim``, four-state reset
     - PASS, every control output 0 in reset and known after it
   * - ``clock-tree``
     - PASS at all three corners (table above)
   * - ``utilization-routed``
     - FAIL: 29.18% against 40 to 44%, open in signoff/pending
   * - ``make handoff``
     - 13 checks pass on the views read back

.. figure:: ../doc/images/layout_base_routed.png

   Layout 13 with its clock tree: rows at the core edges, the cluster in the column and the middle
   band, branches in the pair gaps.
