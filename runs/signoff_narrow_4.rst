Narrow outline, the ECO on base layout 13 and its full sign-off
===============================================================

The narrow outline is the ECO of eco/README.rst on base layout 13 (runs/signoff_base_8.rst): the
strip of 236.44 um is cut from the east edge, the cells that stood in it are moved west of the new
edge, and what changed is routed again. Two changes of the ECO came with layout 13, since the met4
straps now stand 108.56 um apart and the westmost full-height strap pair would otherwise lie more
than 20 um west of the new core edge: the ECO copies that VDD and VSS strap pair into the 31 um
channel east of the memories (at 3,852.71 and 3,863.19 um) and routes again the 73 nets that
cross the copies (commit 10f7907), and it cuts the grid straps and supply pin shapes that end in
the strip at the new edge (commit c053c86). The narrow die goal stays at 4.567 mm2, the smaller
of that figure and the base die less the strip (DR-24 in doc/design_review.rst).

Runs
----

- ``make eco`` and ``make narrow`` with the flow of commit c2268f3 in an empty build folder of the
  working tree (06:50 to 07:14 UTC, 4 threads for the narrow ECO): the base ECO's
  ``6_final.def`` (SHA-256 ``a548793a...``) and the narrow one (``0d2b463b...``). The base flow
  rebuilt ``3_place.def`` with layout 13's SHA-256 (``c89bfebe...``). A clean clone of the same
  commit with an empty HOME and build folder, run beside it, built both DEFs with the same
  SHA-256 in 24.5 minutes.
- Full sign-off of the narrow layout at commit c2268f3 with ``--record`` (07:14 UTC, 70 minutes,
  beside the flow runs of the next item): **SIGNOFF FAIL**, on the ``sdc`` check alone:

  ::

    FAIL  sdc          21 of 23 items passed, 908 s
          fail read/func: constraints/evb_ports.sdc:44 from constraints/evb_ports.sdc:65 from
          constraints/evb_ports.sdc:64: object 'NULL' not found
          fail read/shift: (the same line)
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF FAIL evb_narrow (not signed off): 28 passed; failed: sdc; open: goals

  The port constraints trace each scan port through buffers to the first register, to time it
  against that register's clock. On the narrow layout the path of ``scan_in[5]`` passes a net that
  also feeds ``antload92``, a ``buf_1`` whose output is open. The narrow ECO added it (its name is
  that of the router's antenna repair, and the base netlist has no cell of that name). The tracer
  took the open output's missing net as a net, and the constraint reader reported it. Sign-off
  read the same constraints clean on the base layout (runs/signoff_base_8.rst), so no path that
  the tracer follows there has such a load. Commit 3cbfcdf skips open outputs in the tracer. Read again on this
  run's database, the old constraints gave the warning twice and the new ones none, with the same
  clock for each of the 16 scan ports (``pclk`` for chain 7, ``clk`` for the others).
- The constraints are an input of synthesis, so the base flow and the narrow ECO ran again in the
  working tree at commit 3cbfcdf (07:38 to 07:59 UTC): both ``6_final.def`` files came out with
  the SHA-256 above. A clean clone of commit 3cbfcdf built both in 26 minutes with the same
  SHA-256 (runs/release_1_1.rst).
- Full sign-off of the narrow layout at commit 3cbfcdf with ``--record`` (08:25 to 09:31 UTC,
  66 minutes, with CI's run of the same commit beside it for 9 of them):

  ::

    PASS  frozen       3 of 3 items passed, 1028 s
          note: pins: frozen.except allows 83 changes
    PASS  slack        42 of 42 items passed, 495 s
    PASS  clocks       16 of 16 items passed, 884 s
    PASS  sdc          23 of 23 items passed, 901 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  rtl          7 of 7 items passed, 1677 s
    PASS  lvs          10 of 10 items passed, 2424 s
    PASS  drc          3 of 3 items passed, 3938 s
    OPEN  goals        4 of 6 items passed, 0 s
          fail die_area_um2: 5.1789e+06 (at most 4.877e+06) [open: ...]
          fail die_area_um2: 5.1789e+06 (at most 4.567e+06) [open: ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN evb_narrow (not signed off): 29 passed; open: goals; not applicable: rebuilt,
    levels, faults, record

  Every check passes but the die goal, which is open in signoff/pending, so the narrow layout
  reads SIGNOFF OPEN as the base does. The run wrote its figures to runs/signoff.csv in place of
  those of runs/signoff_narrow_2.rst. Its ``rtl`` check leaves 17 of 29,556 compare points
  (the compressor's CRC registers) to 20,000 random cycles rather than a proof, and its
  ``mutants`` check catches 29 of 30 and 20 of 20 for control, with the survivor that
  doc/verification.rst explains (``rtl/evb_sequencer.v`` line 246). The ``drc`` check ended 70 and
  66 minutes into the two runs, against 36 in the base's record (runs/signoff_base_8.rst); why
  the deck takes longer on this layout was not looked into. The first run's figures were taken
  back out of runs/signoff.csv, since that run failed.

.. list-table::
   :header-rows: 1

   * - figure
     - narrow on layout 12, runs/signoff_narrow_3.rst
     - narrow on layout 13, this record
     - base layout 13, runs/signoff_base_8.rst
   * - setup, hold slack, both modes, every corner (ns)
     - +1.26, +0.113
     - +1.59, +0.126
     - +1.60, +0.128
   * - clock insertion and skew at ss_100C_1v60 (``make clock-tree``, ns)
     - 3.098, 0.473
     - 3.113, 0.574
     - 3.112, 0.575
   * - at tt_025C_1v80, at ff_n40C_1v95 (ns)
     - 1.685, 0.293; 1.099, 0.192
     - 1.718, 0.312; 1.154, 0.225
     - 1.717, 0.311; 1.154, 0.225
   * - clock mean arrival at ss, tt, ff (sign-off, ns)
     - 2.68, 1.46, 0.96
     - 2.58, 1.42, 0.95
     - 2.58, 1.42, 0.95
   * - clock skew (sign-off), port skew (ns)
     - 0.45, 0.27
     - 0.55, 0.39
     - 0.55, 0.38
   * - clock slew at tt_025C_1v80 (ps)
     - 106.7
     - 119.5
     - 119.5
   * - electrical pins over, DRC markers, router violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - cell area (um2, taps out), routed utilization
     - 836,290, 31.62%
     - 854,142, 32.26%
     - 853,371, 29.18%
   * - wire length (m)
     - 5.48
     - 5.75
     - 5.80
   * - power, static IR drop
     - 129.5 mW, 0.51% (9.2 mV)
     - 132.2 mW, 0.60% (10.8 mV)
     - 132.3 mW, 0.67% (12.0 mV)
   * - die
     - 5.179 mm2
     - 5.179 mm2
     - 5.494 mm2

The sign-off figures of the narrow column are those of the run at commit 3cbfcdf; the run at
commit c2268f3 read the same on the same layout. The narrow ECO moved 1,751 cells out of the
strip, the farthest by 783 um, and repaired 172 on the global routes (168 resized); sign-off's
``frozen`` check counts 88 cells added, 183 resized, 1,764 moved and 2,921 nets routed again
against the base, with no change of logic and no pin moved but the 83 east pins that
``frozen.except`` allows. The router read no violation on the finished layout; its own extraction
gave setup +1.415 ns and hold +0.129 ns. The static drop is 1.2 mV lower than the base's; its
worst point lies at a leaf buffer under the north pins (1,976, 1,276 um), and the record does not
trace the difference further. The clock tree is the base's: the moved clock cells are 35 of its cells, and insertion and
skew moved by at most 0.001 ns. Its skew margin is 0.026 ns by the own check at ss_100C_1v60, as
in the base.

Own checks
----------

``make narrow-checks`` on the working tree's narrow layout, with the parasitics of the run at
commit 3cbfcdf:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``, eight chains of the routed netlist
     - PASS, chains of 1,355 to 1,357 flops on ``clk`` and 162 on ``pclk``
   * - ``reset-sim``, four-state reset
     - PASS, every control output 0 in reset and known after it
   * - ``clock-tree``
     - PASS at all three corners (table above); ``pclk`` 1.460 and 0.055 ns at ss_100C_1v60
   * - ``narrow-utilization``
     - FAIL: 32.26% (899,831 um2 of cells and taps over 2,788,948 um2 of core less the
       memories) against 45 to 49%, open in signoff/pending
   * - ``make handoff HANDOFF_OUTLINE=narrow HANDOFF_RESULTS=build/eco/narrow``
     - 13 checks pass on the views read back; worst hold slack of the ff_n40C_1v95 model +0.13 ns
   * - ``make handoff-compare HANDOFF_OUTLINE=narrow``
     - PASS: north, west and south pins in place, every edge in the base outline's order

.. figure:: images/narrow_4.png

   The narrow layout of this record (``6_final.def`` SHA-256 ``0d2b463b...``), drawn by
   ``scripts/picture.tcl`` with the clock nets shown and the signal wires hidden. The memories
   stand where they stand in the base.
