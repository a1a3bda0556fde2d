Base outline, layout 16: the north band's mouths kept free
=========================================================

Layout 16 is layout 15 (runs/signoff_base_10.rst) with one change of the floorplan, at commit
0b82d2c: the placer is kept out of the north band for 50 um on each side of the center column
(``EVB_MOUTH_WIDTH`` 50, ``EVB_MOUTH_BANDS`` north_band, the soft blockages of flow/regions.tcl).
The RTL (commit 81695b2), the outline (die 4,045.30 x 1,321.92 um, 5.348 mm2), the grid, the
constraints and every other setting are layout 15's. ``make eco`` built it with eight threads
and the floorplan and placement stages at four, from the floorplan to the routed ECO on layout
15's synthesis results, in 19 minutes (19:47 to 20:05 UTC, beside two placements of the study
below).

Cause and change
----------------

The own congestion check on layout 15's placement left 77 tracks of overflow on 57 gcell edges,
all at the column's north-east corner. ``make congestion-classes`` on a rebuild of that placement
(``3_place.def`` 13b83550..., SHA-256) put 42 of them in the north band within 100 um east of the
column, 31 over the north-west corner of memory 4, 3 in the column and 1 in the middle band's
east mouth. The overflowing gcells lie between x = 2,339 and 2,429 um and y = 1,139 and 1,304 um,
that is, in the 110 um door above memory 4 through which every wire between the column and the
east half of the north band passes: the FIFO nets of groups 4 to 7 and memory 4's read control
pins (``clk1``, ``csb1``, ``addr1``), which face that corner. The nets that cross the overflowing
edges belong to the FIFO-to-arbiter wiring (70 crossings in the door), the allocator's entries
(58), its other logic (43) and read multiplexer (38), and 240 of the crossings are of nets behind
the placement repair's buffers. The allocator's nets crossed the door because the placer had put
some of its cells in the north band east of the column, beside the door, where their own wires
took tracks that the through-wires needed.

regions.tcl has long had a setting that keeps the placer out of a band's mouths beside the
column, unused until now. Five placements were judged by ``make place-detail checks`` (detailed
placement with its repair, then the own checks at placement), each in a build folder of its own
with the synthesis results of layout 15:

.. list-table::
   :header-rows: 1

   * - mouth width, bands
     - repair's setup slack (ns)
     - utilization at placement
     - column density
     - congestion check's overflow (tracks)
   * - none (layout 15)
     - +1.691
     - 30.10%
     - 0.450
     - 77 (north 42, column 39, middle 1)
   * - 40 um, north band
     - +0.80
     - 30.26%
     - 0.453
     - 0
   * - 50 um, north band (layout 16)
     - +1.36
     - 30.25%
     - 0.458
     - 0
   * - 60 um, north band
     - +1.47
     - 29.67%
     - 0.447
     - 0
   * - 100 um, north band
     - +1.39
     - 30.17%
     - 0.450
     - 471 (middle 170, column 61, south 22, north 17)
   * - 100 um, north and middle bands
     - +1.33
     - 29.91%
     - 0.476
     - 39 (north 22, column 21, south 8)

The three widths from 40 to 60 um leave no overflow. At 100 um the blocked area reaches past the
cells that spilled beside the door and pushes the column's logic down into the middle band's east
mouth, where the outlines below this one met their limit (runs/outline_3.rst). The 50 um setting
was taken because it lies in the middle of the range that passes. Each width rests on one
placement, and placements differ by up to twice their overflow from one change to the next, so
the range is a reading of three placements, not a margin. The flow's build of layout 16 gave
the same ``3_place.def`` as the study's 50 um placement (99d36d27..., SHA-256).

``make congestion-classes`` on the 50 um placement reads the demand in the north band's east
mouth at 61.9% of its available tracks (layout 15: 74.8%) and in its west mouth at 50.5%
(53.8%). The tightest region is now the middle band's east mouth, at 82.2% (81.3%), with no
overflow.

``make checks`` on layout 16's ``3_place.def``: utilization 30.25%, every density within its
limit (center column 0.458), congestion 0 gcell edges over capacity in every region, and the
floorplan checks pass.

Routing and ECO
---------------

The flow's global routing meets 277 slew misses in its repair (layout 15: 941). It ends 168
tracks over its adjusted capacity, on 161 gcell edges that all still have free tracks (layout 15:
704), and detailed routing ends with no violation. Sign-off's antenna reading of the routed
layout passes, so the ECO buffers no memory pin this time. Over three rounds of slew repair the
ECO's own reading finds 18, 18 and 20 misses and inserts 13, 7, 2 and 1 buffers. Its reading of
setup slack goes from +1.09 to +1.12 ns, and hold stays at +0.12 ns. The misses it leaves are 20
pins of the clock trunk (the branches under ``clock_spine_194``, ``clock_spine_202`` and
``clock_spine_214``) at 0.50 to 0.51 ns against 0.5 ns. The ECO reads them with the router's
sign-off aim, which adds factors of its own. Sign-off's electrical check, run alone on the ECO's layout
(``signoff run signoff/evb.toml --only electrical``, 19 of 19 items passed) and again in the full
sign-off, reads no pin over its limit in any mode or corner; its worst slew at ss_100C_1v60 is
0.381 ns, at a memory address pin. The ECO's ``6_final.def`` is 437bf6a7..., the flow's eb6a6d76... (SHA-256).

Sign-off
--------

Full sign-off with ``--record`` (``signoff run signoff/evb.toml --record``, 20:30 to 21:32 UTC,
62 minutes, beside the narrow outline's sign-off, which the kernel's out-of-memory handler
stopped after 15 minutes; the narrow sign-off was then run again alone):

::

  PASS  antenna      1 of 1 items passed, 515 s
  PASS  electrical   19 of 19 items passed, 914 s
  PASS  slack        42 of 42 items passed, 954 s
  PASS  clocks       16 of 16 items passed, 1311 s
  PASS  power        4 of 4 items passed, 1311 s
  PASS  routing      6 of 6 items passed, 1422 s
  PASS  ir           2 of 2 items passed, 1461 s
  PASS  lvs          10 of 10 items passed, 2532 s
  PASS  drc          3 of 3 items passed, 3680 s
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.3476e+06 (at most 4.877e+06) [open: ...]
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
  levels, faults, record

Every check passes but the die goal. The equivalence check notes that 16 of its 31,962 compare
points (the compressor's CRC registers) rest on 20,000 random cycles and not on a proof.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 15 (runs/signoff_base_10.rst)
     - layout 16
   * - setup, hold slack, both modes, every corner (ns)
     - +1.065, +0.138
     - +1.124, +0.121
   * - clock insertion and skew at ss_100C_1v60 (``make clock-tree``, ns)
     - 3.114, 0.505
     - 3.032, 0.453
   * - at tt_025C_1v80, at ff_n40C_1v95 (ns)
     - 1.691, 0.257; 1.107, 0.168
     - 1.667, 0.258; 1.101, 0.175
   * - ``pclk`` insertion and skew at ss_100C_1v60 (ns)
     - 1.433, 0.054
     - 1.505, 0.047
   * - clock mean arrival at ss, tt, ff (sign-off, ns)
     - 2.66, 1.46, 0.97
     - 2.60, 1.44, 0.96
   * - clock skew (sign-off), port skew (ns)
     - 0.48, 0.26
     - 0.43, 0.29
   * - clock slew at tt_025C_1v80 (ps)
     - 104.7
     - 107.3
   * - static IR drop, power in the workload
     - 0.69% (12.4 mV), 138.5 mW
     - 0.67% (12.0 mV), 137.7 mW
   * - cell area (um2, sign-off), routed utilization (own check)
     - 924,448, 32.90%
     - 912,769, 32.51%
   * - wire length (m)
     - 6.13
     - 5.86

The clock tree script and its settings are layout 15's. With the cells of the north band's mouths
moved, the farthest sink is now a register of group 5's FIFO (``g_group[5].u_ingress``), under
its clock gate with two levels, and the margin to the specification's 3.2/0.6 ns at
ss_100C_1v60 is 0.147 ns of skew (layout 15: 0.086 ns of insertion):

::

  clock clk   corner ss_100C_1v60   sinks 10315  insertion 3.032 ns  skew 0.453 ns
    farthest 3.032 ns  g_group[5].u_ingress.g_entry[1].low_half[4]$_DFF_P_/CLK
    nearest  2.579 ns  u_sequencer.walk_fill[3]$_DFFE_PP_/CLK
    segment  0.616 ns to  0.616 ns  sky130_fd_sc_hd__clkbuf_16   clock_root_193/X
    segment  0.665 ns to  1.281 ns  sky130_fd_sc_hd__clkbuf_16   clock_spine_194/X
    segment  0.615 ns to  1.896 ns  sky130_fd_sc_hd__clkbuf_16   clock_branch_200/X
    segment  0.480 ns to  2.375 ns  sky130_fd_sc_hd__sdlclkp_4   g_group[5]...u_gate_low.u_cell/GCLK
    segment  0.364 ns to  2.740 ns  sky130_fd_sc_hd__clkbuf_16   clkbuf_0__000577_/X
    segment  0.292 ns to  3.031 ns  sky130_fd_sc_hd__clkbuf_16   clkbuf_leaf_5__000577_/X

.. figure:: images/layout_base_16.png

   Layout 16 after the routed ECO with its clock tree drawn (``make picture
   LAYOUT_PICTURE_DEF=build/layout/base/results/sky130hd/evb/eco/6_final.def
   LAYOUT_PICTURE_CLOCK=1 LAYOUT_PICTURE_WIDTH=1400``, then reduced to 256 colours).

Own checks
----------

``make own-checks`` on the ECO's netlist and sign-off's extraction (21:33 to 21:40 UTC):

- scan shift passes on all eight chains (10,461 flops);
- the four-state reset run finds every control output 0 in reset and known after it;
- the clock check passes at every corner, as above;
- the routed utilization fails at 32.51% (961,201 um2) against 40 to 44%, as listed in
  signoff/pending.

The own congestion check at placement passes (above), so its row leaves signoff/pending.

Hand-off views
--------------

``make handoff`` writes and reads back the views of layout 16, each corner's timing model in a
session of its own: 13 checks pass (LEF and GDS 4,045.3 x 1,321.92 um, 442 pins, 824 arcs in
each of the three models). The models' worst slacks are setup +0.96 ns at ss_100C_1v60 and hold
+0.12 ns at ff_n40C_1v95.

Not run
-------

Release bars
------------

``signoff run signoff/evb.toml --release --out build/signoff/release_base`` on layout 16 at
commit a5708f0 (23:00 to 00:06 UTC, 66 minutes, beside a CI run of a clean clone for its first
12 minutes), after its recorded run:

::

  PASS  drc          3 of 3 items passed, 3916 s
  FAIL  goals        4 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL evb (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt,
  levels, faults

The release bars turn the open die goal into a failure and fail nothing else, and ``record``
finds every figure within its tolerance of the recorded run. The bars were not run on the
narrow outline, ``make signoff`` was not run from a clean clone on layout 16, and no release is
declared on it. Whether the mouths kept free would let an outline smaller than
5.348 mm2 route was not tried. The narrow outline's sign-off, own checks and hand-off views on
this layout are in runs/signoff_narrow_7.rst.
