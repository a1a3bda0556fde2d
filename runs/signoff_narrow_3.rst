Narrow outline, the ECO with hole-area rules and its full sign-off
==================================================================

The last narrow sign-off (runs/signoff_narrow_2.rst) failed on one DRC marker, ``m4.7``: a met4
hole of 0.17 um2 that a rerouted net closed with its own jog and via pad. The platform's
technology LEF gives met3, met4 and met5 no minimum enclosed area, so the router could not see
the rule. Commits 37bdefd and ec910e2 give the ECO's route and finish stages the kit's hole
limits (``flow/hole_rules.lef``: 0.2 um2 on met3 and met4, 0.14 um2 on met5, read by
``tools/hole_rules.tcl``; see eco/README.rst). The frozen base flow is unchanged.

The rule file was tried on the marked layout first: the router's checker, run on that layout's
``6_final.odb`` in a window around the marker, read 0 violations without the file and one
``Min Hole`` on met4 of net18885 at (2,495.05, 659.16) to (2,495.37, 659.69) um with it.

Runs
----

- ``make narrow`` on base layout 12 with the scripts of commit ec910e2 and 4 threads, in the
  working tree (``build/eco/narrow``). The base was rebuilt in the same call, from the tree
  stage on, because a content hash of the tree stage's sources was stale; the rebuilt base ECO
  layout's ``6_final.def`` has the SHA-256 that base layout 12's full sign-off read
  (``47c9b485...``), so it is layout 12 to the byte. The narrow route stage took 21 minutes
  (the whole ECO had taken 16 before): with the rules read, the routed clock repair's first try (1,321 clock cells
  and connections changed) left 3 DRC violations, 1 antenna and 4 open connections after the
  router's passes and was undone; its next try and a second round routed clean and were kept. At the end the router read
  0 violations on the finished layout, setup +1.022 ns and hold +0.107 ns on its own extraction.
- ``make signoff`` in a fresh clone of commit ec910e2 with an empty build folder (runs/release_1_0.rst)
  rebuilt the same base and the same narrow layout: its narrow ``6_final.def`` has the same
  SHA-256 as the working tree's (``c4df3704...``). Its narrow sign-off
  (``signoff run signoff/evb_narrow.toml``, 44 minutes) is the run below.

::

  PASS  frozen       3 of 3 items passed, 644 s
        note: pins: frozen.except allows 83 changes
  PASS  electrical   19 of 19 items passed, 372 s
  PASS  slack        42 of 42 items passed, 384 s
  PASS  clocks       16 of 16 items passed, 679 s
  PASS  lvs          10 of 10 items passed, 1704 s
  FAIL  drc          3 of 4 items passed, 2617 s
        fail pending/rule/m4.7: nothing fails under the pending row evb_narrow:drc:rule/m4.7: remove the row
  OPEN  goals        4 of 6 items passed, 0 s
        fail die_area_um2: 5.1789e+06 (at most 4.877e+06)
        fail die_area_um2: 5.1789e+06 (at most 4.567e+06)
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL evb_narrow (not signed off): 28 passed; failed: drc; open: goals; not applicable:
  lock, rebuilt, levels, faults

The DRC deck finds no marker: the one failing item is the pending row of the closed marker,
which sign-off asks to remove. Commit 83a0b16 removes it, so that the same layout reads SIGNOFF
OPEN with only the die goal open; runs/release_1_0.rst has the run of that commit. The record
check passes: this run's figures lie within 2% of runs/signoff.csv, which keeps the figures of
runs/signoff_narrow_2.rst (the run was made without ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - narrow, runs/signoff_narrow_2.rst
     - narrow, this run
   * - setup, hold slack, both modes, every corner (ns)
     - +1.26, +0.120
     - +1.26, +0.113
   * - clk mean arrival at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 (ns)
     - 2.68, 1.46, 0.96
     - 2.68, 1.46, 0.96
   * - clock skew, port skew (ns)
     - 0.47, 0.27
     - 0.45, 0.27
   * - clock slew at tt_025C_1v80 (ps)
     - 107.5
     - 106.7
   * - cell area (um2, taps out)
     - 836,313
     - 836,290
   * - wire length (m)
     - -
     - 5.48
   * - power, static IR drop
     - 129.4 mW, 0.51%
     - 129.5 mW, 0.51% (9.2 mV)
   * - DRC markers
     - 1 (m4.7)
     - 0

Own checks on the same clone's narrow layout (``make narrow-checks`` within ``make signoff``):
scan shift through all eight chains (9,659 flops) and the four-state reset pass; the clock tree
passes at every corner (``clk`` 3.098 and 0.473 ns at ss_100C_1v60, 1.685 and 0.293 ns at
tt_025C_1v80, 1.099 and 0.192 ns at ff_n40C_1v95); the routed utilization reads 31.62% against
the narrow band of 45 to 49% and fails, open in signoff/pending.

The hand-off views of the narrow outline were built again from the working tree's layout
(``make handoff HANDOFF_OUTLINE=narrow HANDOFF_RESULTS=build/eco/narrow``): 13 read-back checks
pass, worst slack of the ff_n40C_1v95 model +0.11 ns for hold, and ``make handoff-compare
HANDOFF_OUTLINE=narrow`` finds the north, west and south pins in place and every edge in the same
order as the base outline's table.

.. figure:: images/narrow_3.png

   The narrow layout of this run (the working tree's ECO of commit ec910e2, the same DEF as the
   clean clone's), drawn by ``scripts/picture.tcl`` with clock nets shown and signal wires
   hidden. The memories stand where they stood in the base; the 1,710 cells that stood in the
   strip were moved west of the new edge, the farthest by 977 um (eco/README.rst, stage
   place).
