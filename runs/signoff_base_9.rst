Base outline, full sign-off of layout 14
========================================

Layout 14 is the outline rung u53 of runs/outline_3.rst taken on as the base outline: the
floorplan, grid, RTL and settings of layout 13 in a core of 4,025.06 x 1,300.16 um with a middle
band of 315 um (die 4,045.30 x 1,321.92 um, 5.348 mm2, against 5.494 mm2 for layouts 12 and 13).
It is the smallest rung of the outline ladder whose placement routed without overflow; the rung
below it, 5.276 mm2, left one track at the middle band's mouth east of the column.

Commit e249bbb made it the base outline, wrote the supply points of sign-off's power table from
its grid (``make pdn-sources``), and let the routed ECO drive from a buffer each memory pin that
sign-off's antenna report of the routed layout names (flow/memory_pins.tcl). ``make eco`` built
it in the working tree (16:53 to 17:22 UTC, 29 minutes, 8 threads, the floorplan and placement
stages pinned at four). Its ``3_place.def`` is u53's to the byte (SHA-256 a95cef9d...), and so is
the flow's routed ``6_final.def`` (0eefb98e...). The ECO's ``6_final.def`` is 464a14fd....

It was signed off in full in both modes at every corner with ``--record`` (``signoff run
signoff/evb.toml --record``, 17:23 to 18:09 UTC, 46 minutes, beside the narrow outline's ECO and
then its sign-off):

::

  PASS  antenna      1 of 1 items passed, 264 s
  PASS  electrical   19 of 19 items passed, 432 s
  PASS  slack        42 of 42 items passed, 436 s
  PASS  power        4 of 4 items passed, 744 s
  PASS  ir           2 of 2 items passed, 1002 s
        note: static, with ideal supplies: VDD at the 94 points of power.sources; VSS at the 96
        points of power.sources
  PASS  lvs          10 of 10 items passed, 1742 s
  PASS  drc          3 of 3 items passed, 2757 s
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.3476e+06 (at most 4.877e+06)
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
  levels, faults, record

Every check passes but the die goal. The run read signoff/pending as it stood at its start, so
its open row still quoted layout 13's die; commit e849bb5 brought the row to layout 14. The three
checks that u53's first sign-off failed (runs/outline_3.rst) now pass: ``ir`` on the new supply
points, ``antenna`` with the memory pin buffer, and ``record``, written by this run.

The routed ECO
--------------

The extraction before the ECO (``signoff run --only parasitics,antenna -D layout=base``) failed
its antenna check on the same net as u53's first sign-off, net3732 into memory 5's write data pin
``din0[29]``, and the ECO's first round put ``memory_pin84855`` (``sky130_fd_sc_hd__buf_4``)
beside that pin to drive it alone. The ECO then repaired as on u53:

.. list-table::
   :header-rows: 1

   * - round
     - slew misses found (with the flow's 20% margin)
     - buffers added
     - slew misses left, its own extraction
   * - 1, on sign-off's parasitics
     - 403
     - 428 and the memory pin buffer
     - 30
   * - 2
     - 186
     - 195
     - 29
   * - 3
     - 15
     - 17
     - 24
   * - 4
     - 4
     - 4
     - (not extracted again)

Its setup slack at its own reading fell from +1.41 to +0.74 ns (u53 without the memory pin
buffer: +0.54), and sign-off reads +0.962 ns, against +1.600 on layout 13. Sign-off reads no
slew, capacitance or fanout miss.

The slew repair is twenty times that of layout 13 (403 misses against 21 in the ECO's first
round, and 1,628 against 250 in the flow's repair after global routing), and the logs show where
it comes from. The timing repair after the clock tree (``flow/cts_repair.tcl``) tries a
buffering step on every path, and keeps it only where the worst slack gains. On layout 13 it kept
it: 4,576 of placement's repeaters removed and 13,491 placed anew, worst slack 1.227 to 1.235
ns. On layout 14 the step gained nothing and was taken back (``2bx`` in the log's table, worst
slack 1.254 ns), so the repeater chains stayed as placement had spaced them on its estimates.
Read on sign-off's extraction of the flow's routed layout, 390 nets of layout 14 end above 0.4
ns of slew (the limit less the flow's 20% margin) against 32 of layout 13, and 277 of the 390
are driven by placement's ``load_slew`` repeaters, two-pin nets of 372 um median span: segments
of those chains. (``scripts/slew_near_limit.tcl`` on each layout's ``5_route.odb`` with the slow corner's
extraction in ``build/signoff/routed``, read in the working tree for layout 14 and in the clean
clone of commit 15c3a38 for layout 13.) Both layouts
route without overflow; the global routes of layout 14 end 157 tracks over the adjusted capacity
(layout 13: 84), and 5.2% of its die is over what detailed routing can fill (layout 13: 7.0%).
Keeping the buffering step, or rebuffering the chains after the tree, would likely give the
setup margin back; it was not tried, and it stays a weakness in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 13
     - layout 14
   * - die, core (um)
     - 4,120.32 x 1,333.44; 4,100.08 x 1,311.68
     - 4,045.30 x 1,321.92; 4,025.06 x 1,300.16
   * - overflow, congestion check at placement (tracks)
     - 0
     - 0
   * - overflow after the flow's global routing (tracks over the adjusted capacity)
     - 84, no gcell edge short of tracks
     - 157 on 153 gcell edges, none short of tracks
   * - router violations, flow and ECO
     - 0, 0
     - 0, 0
   * - setup, hold slack, both modes, every corner (ns)
     - +1.60, +0.128
     - +0.962, +0.131
   * - clock insertion and skew at ss_100C_1v60 (``make clock-tree``, ns)
     - 3.112, 0.575
     - 3.169, 0.534
   * - at tt_025C_1v80, at ff_n40C_1v95 (ns)
     - 1.717, 0.311; 1.154, 0.225
     - 1.713, 0.287; 1.127, 0.188
   * - ``pclk`` insertion and skew at ss_100C_1v60 (ns)
     - 1.712, 0.033
     - 1.523, 0.054
   * - clock mean arrival at ss, tt, ff (sign-off, ns)
     - 2.58, 1.42, 0.95
     - 2.68, 1.47, 0.97
   * - clock skew (sign-off), port skew (ns)
     - 0.55, 0.38
     - 0.51, 0.32
   * - clock slew at tt_025C_1v80 (ps)
     - 119.5
     - 107.2
   * - electrical pins over, DRC markers
     - 0, 0
     - 0, 0
   * - cell area (um2, sign-off), routed utilization (own check)
     - 853,371, 29.18%
     - 853,261, 30.50%
   * - wire length (m), of it met4
     - 5.80, 0.77
     - 6.01, 0.89
   * - power, static IR drop
     - 132.3 mW, 0.67% (12.0 mV)
     - 133.2 mW, 0.67% (12.1 mV)
   * - mutants caught, overall and control; lines and branches covered
     - 29 of 30, 20 of 20; 99.9%, 99.4%
     - 29 of 30, 20 of 20; 99.9%, 99.4%
   * - compare points on random cycles (``rtl``)
     - 19 of 29,556
     - 18 of 29,556

The own utilization check counts every standard cell and tap over the core less the memories
(901,692 um2 on layout 14); sign-off's cell area leaves the taps out.

Clock tree by stage
-------------------

The tree script built 4 roots, 23 spine drivers, 86 branches and 108 taps for the 9,513 clock
pins (layout 13: 22 spine drivers, 79 branches, 110 taps), with 202 clock gates and gate copies
among their registers. ``make clock-tree CLOCK_SIGNOFF_DIR=build/signoff/base9`` on sign-off's
parasitics of this run passes at all three corners. The farthest sink at ss_100C_1v60 is an
allocator count register behind its entry's control gate:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ns)
     - layout 13 (ns)
     - layout 14 (ns)
   * - pin to the root's output (four roots)
     - 0.65
     - 0.618
     - 0.624
   * - trunk to the spine driver's output
     - 0.65
     - 0.620
     - 0.688
   * - spine to the branch's output
     - 0.65
     - 0.649
     - 0.626
   * - branch to the clock gate's output
     - 0.55
     - 0.577
     - 0.419
   * - gate to the leaf buffer's output
     - 0.40
     - 0.370
     - 0.449
   * - leaf buffer to the register's clock pin
     - 0.30
     - 0.277
     - 0.363
   * - total
     - 3.20
     - 3.112
     - 3.169

The segments add up to the total. Three segments are over their share, the spine by 0.038 ns,
the gate to its leaf buffer by 0.049 ns and the leaf by 0.063 ns; the branch and gate segments
give most of it back. The insertion delay keeps 0.031 ns of margin to 3.2 ns at ss_100C_1v60
(layout 13: 0.088) and the skew 0.066 ns to 0.6 ns (layout 13: 0.025). The farthest sink moved
from a FIFO register of group 4 to an allocator register, since the narrower column brings the
FIFO branches in and the allocator's gate copies sit further from their spine.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make checks`` on ``3_place.def``: utilization, density, congestion, floorplan
     - PASS: 27.99% at placement, densities at most 0.544 (FIFO 1 fence), no overflow (71 s of
       global routing with the flow's settings)
   * - ``scan-sim``, eight chains of the routed netlist
     - PASS, chains of 1,355 to 1,357 flops on ``clk`` and 162 on ``pclk``
   * - ``reset-sim``, four-state reset
     - PASS, every control output 0 in reset and known after it
   * - ``clock-tree``
     - PASS at all three corners (table above)
   * - ``utilization-routed``
     - FAIL: 30.50% against 40 to 44%, open in signoff/pending
   * - ``make handoff``
     - 13 checks pass on the views read back (LEF and GDS 4,045.3 x 1,321.92 um, 442 pins);
       worst slacks of the models: setup +0.80 ns at ss_100C_1v60, hold +0.14 ns at
       ff_n40C_1v95

.. figure:: images/layout_base_14.png

   Layout 14 after the routed ECO with its clock tree drawn (``make picture
   LAYOUT_PICTURE_DEF=build/layout/base/results/sky130hd/evb/eco/6_final.def
   LAYOUT_PICTURE_CLOCK=1 LAYOUT_PICTURE_WIDTH=1400``): rows at the north and south core edges,
   the cluster in the column and the middle band, branches in the pair gaps, the FIFO gates under
   the north pins, the APB block at the east edge.
