Base outline, layout 15: the mended RTL
=======================================

Layout 15 holds the RTL of commit 81695b2, whose four mends at the ports are recorded in
runs/port_cases.rst, in the outline, floorplan, grid and settings of layout 14 (die 4,045.30 x
1,321.92 um, 5.348 mm2). The mends add 40,136 um2 of synthesized cells, mostly the sequencer's
queue of packed beats (+712 flops) and the arbiter's slot ages (+88 flops): 59,788 cells,
10,461 flops and 558,195 um2 against 55,240, 9,659 and 518,059. ``make eco`` built it in a
worktree of the branch that held these commits, with eight threads and the floorplan and
placement stages at four, from synthesis to the routed ECO in 17 minutes, and again from the
clock tree stage on for each change of the clock tree script (10 to 11 minutes).

Placement
---------

The placement repair ends at +1.691 ns (layout 14: +1.33 ns in the same stage). The own checks on
``3_place.def`` (``make checks``) pass utilization (30.10%), density (at most 0.557, FIFO 0's
fence) and the floorplan, but the congestion check's global route leaves 77 tracks of overflow on
57 gcell edges, where layout 14 left none::

  congestion: 57 gcell edges over capacity
  FAIL: north_band overflow 42 at most 0
  FAIL: middle_band overflow 1 at most 0
  PASS: south_band overflow 0 at most 0
  FAIL: center_column overflow 39 at most 0

All of it lies at the column's north-east corner, where the FIFO nets of groups 4 to 7 come down
from the north pins into the column beside memory 4 (``make congestion-classes``: FIFO-to-arbiter
nets cross the overflowing edges 72 times, allocator entries 67 times, and nets behind the
placement repair's buffers 276 times). The column's density is 0.450, within its 0.60. The flow's own global routing passes on no gcell edge short of tracks (704
tracks over the adjusted capacity, all on edges with free tracks, against 157 on layout 14), and
detailed routing ends with no violation. No change of the placement was tried, so the check stays
failed and stands in signoff/pending.

.. figure:: images/congestion_base15.png

   The congestion check's global route of ``3_place.def`` (``make congestion-classes``): the
   overflowing gcells in orange at the column's north-east corner.

Clock tree
----------

The first build missed the clock budget of the specification at ss_100C_1v60. Three changes of
the clock tree script followed, each read from the farthest sink's path of the run before, and
each rebuilt the layout from the clock tree stage on, on the same placement. The figures are the
own check's (``make clock-tree``) on the routed layout with sign-off's extraction of it.

.. list-table::
   :header-rows: 1

   * - build
     - split of the gates' registers, tap size
     - gates and copies, taps
     - clk insertion, skew at ss (ns)
     - farthest sink's path below its gate or tap
   * - 1, flow of commit 1be238b
     - halved by count down to 8 a group, 100 sinks a tap
     - 216, 123
     - 3.788, 1.197
     - entry 27's control gate, 13 registers 500 um apart, four levels, 1.30 ns
   * - 2, commit 02e5b79
     - and cut at gaps of 200 um or more
     - 227, 123
     - 3.274, 0.707
     - a copy of entry 21's control gate, 13 registers over 717 um of wire, two levels, 0.73 ns
   * - 3, working tree
     - and halved down to 4 a group
     - 288, 123
     - 3.229, 0.645
     - ``clock_tap_82``, 97 sinks, three levels under the tap, 0.88 ns
   * - 4, commit 2b2bcae (layout 15)
     - and at most 96 sinks a tap
     - 288, 124
     - 3.114, 0.505
     - a copy of entry 31's control gate, seven registers, two levels, 0.68 ns

In build 4 the tree builder serves the taps of 80 to 95 sinks, four leaf clusters at most, with
one level under the tap, one of them with two, where it put three under ``clock_tap_82`` with its
97 sinks and a fifth cluster. Build 2's figures were read from the extraction
of its full sign-off, which was stopped once the clock check had failed; an earlier reading of
that layout against build 1's extraction (1.511 ns at the nearest sink) was wrong and is not used.
Builds 3 and 4 were read from sign-off's extraction of the flow's routed layout before the ECO,
which does not touch the tree; build 4 on its ECO reads the same within 1 ps.

Layout 15 reads, by stage for the farthest sink at ss_100C_1v60:

::

  clock clk   corner ss_100C_1v60   sinks 10315  insertion 3.114 ns  skew 0.505 ns
    farthest 3.114 ns  u_alloc.g_entry[31].at_last[1]$_DFFE_PP0P_/CLK
    nearest  2.609 ns  u_compressor.rest[2]$_DFFE_PP0P_/CLK
    segment  0.625 ns to  0.625 ns  sky130_fd_sc_hd__clkbuf_16   clock_root_134/X
    segment  0.701 ns to  1.327 ns  sky130_fd_sc_hd__clkbuf_16   clock_spine_181/X
    segment  0.633 ns to  1.959 ns  sky130_fd_sc_hd__clkbuf_16   clock_branch_187/X
    segment  0.475 ns to  2.434 ns  sky130_fd_sc_hd__sdlclkp_4   ..._control_gate.u_cell_copy40/GCLK
    segment  0.380 ns to  2.814 ns  sky130_fd_sc_hd__clkbuf_16   clkbuf_0__000544__copy40/X
    segment  0.299 ns to  3.114 ns  sky130_fd_sc_hd__clkbuf_16   clkbuf_leaf_3__000544__copy40/X

and 1.691/0.257 ns at tt_025C_1v80 and 1.107/0.168 ns at ff_n40C_1v95. The copy's seven
registers still take two levels under it, 0.68 ns against the 0.70 of the budget's last two
segments, and the trunk's three segments read 0.63, 0.70 and 0.63 ns against 0.65 each.

Routing and ECO
---------------

Global routing meets 941 slew misses in its repair (layout 14: 1,628), and detailed routing ends
with no violation. Sign-off's antenna reading of the routed layout fails on one memory pin,
memory 3's ``addr0[1]`` (net ``net3457``), and the ECO drives that pin from a buffer beside it
(``memory_pin81318``); the full sign-off's antenna check passes. The ECO's own reading of setup
slack falls from +1.10 to +0.76 ns over three rounds of slew repair (246, 128 and 8 misses
found). The ECO's ``6_final.def`` is 2c20cb4e..., the flow's 02db6d8c... and ``3_place.def``
13b83550... (SHA-256).

Sign-off
--------

Full sign-off with ``--record`` (``signoff run signoff/evb.toml --record``, 05:19 to 05:53 UTC,
34 minutes, beside the narrow outline's sign-off until 05:48):

::

  PASS  antenna      1 of 1 items passed, 158 s
  PASS  electrical   19 of 19 items passed, 318 s
  PASS  slack        42 of 42 items passed, 336 s
  PASS  power        4 of 4 items passed, 562 s
  PASS  clocks       16 of 16 items passed, 610 s
  PASS  ir           2 of 2 items passed, 776 s
  PASS  lvs          10 of 10 items passed, 1384 s
  PASS  drc          3 of 3 items passed, 2044 s
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.3476e+06 (at most 4.877e+06) [open: ...]
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
  levels, faults, record

Every check passes but the die goal. The equivalence check notes that 18 of its 31,962 compare
points (the compressor's CRC registers) rest on 20,000 random cycles and not on a proof.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 14 (runs/signoff_base_9.rst)
     - layout 15
   * - setup, hold slack, both modes, every corner (ns)
     - +0.962, +0.131
     - +1.065, +0.138
   * - clock insertion and skew at ss_100C_1v60 (``make clock-tree``, ns)
     - 3.169, 0.534
     - 3.114, 0.505
   * - at tt_025C_1v80, at ff_n40C_1v95 (ns)
     - 1.713, 0.287; 1.127, 0.188
     - 1.691, 0.257; 1.107, 0.168
   * - ``pclk`` insertion and skew at ss_100C_1v60 (ns)
     - 1.523, 0.054
     - 1.433, 0.054
   * - clock mean arrival at ss, tt, ff (sign-off, ns)
     - 2.68, 1.47, 0.97
     - 2.66, 1.46, 0.97
   * - clock skew (sign-off), port skew (ns)
     - 0.51, 0.32
     - 0.48, 0.26
   * - clock slew at tt_025C_1v80 (ps)
     - 107.2
     - 104.7
   * - static IR drop, power in the workload
     - 0.67% (12.1 mV), 133.2 mW
     - 0.69% (12.4 mV), 138.5 mW
   * - cell area (um2, sign-off), routed utilization (own check)
     - 853,261, 30.50%
     - 924,448, 32.90%
   * - wire length (m)
     - 6.01
     - 6.13

Own checks
----------

``make own-checks`` on the ECO's netlist and sign-off's extraction: scan shift passes on all eight
chains (10,461 flops), the four-state reset run finds every control output 0 in reset and known
after it, the clock check passes at every corner as above, and the routed utilization fails at
32.90% (972,879 um2) against 40 to 44%, as listed in signoff/pending.

Hand-off views
--------------

``make handoff`` writes and reads back the views of layout 15: 13 checks pass (LEF and GDS
4,045.3 x 1,321.92 um, 442 pins). The models' worst slacks are setup +0.95 ns at ss_100C_1v60 and
hold +0.14 ns at ff_n40C_1v95.

Clean clone
-----------

``make signoff`` in a clean clone of commit 6f54392 with an empty build folder (06:01 to 07:28
UTC, 1 h 27 min, nothing else beside it) rebuilt ``3_place.def`` (13b83550...), the flow's
``6_final.def`` (02db6d8c...), the ECO's ``6_final.def`` (2c20cb4e...) and the narrow outline's
(ee4c515e...) to the byte. Both full sign-offs read SIGNOFF OPEN on the die goal alone, with
``record`` 22 of 22 against runs/signoff.csv; the own checks pass but utilization (32.90% and
36.40%), so it exits with status 2.

Not run
-------

No placement change was tried against the congestion check's overflow, and ``signoff run
--release`` was not run on layout 15. The three earlier builds
were not signed off, and the first full sign-off of layout 15 was killed by the kernel's
out-of-memory handler 13 minutes in, while the narrow outline's sign-off and the own checks ran
beside it, after every check up to ``ir`` had passed; it was run again.
