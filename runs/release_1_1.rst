Release 1.1: the clean-checkout sign-off and the release bars
=============================================================

Release 1.1 is the RTL whose allocator entries form their own write positions (commit b390c12,
runs/rtl_table_split.rst) built by the flow and constraints of commit 3cbfcdf: base layout 13
(runs/signoff_base_8.rst) and the narrow outline's ECO on it (runs/signoff_narrow_4.rst). It is
**not signed off**. Both outlines read SIGNOFF OPEN with the die goal of the outline declared at
RTL freeze open, and the own routed utilization checks fail in both outlines (29.18% base, 32.26%
narrow), since no outline smaller than the base one routed without overflow on the ladder that chose
layout 13 (runs/outline_2.rst; a later rung that does is runs/outline_3.rst).
``signoff run --release``, which allows nothing open, fails on both outlines on the die goal
alone (Release bars, below). Release 1.0 stays as it was declared (runs/release_1_0.rst).

The development machine has 15 cores of an Intel Xeon at 2.0 GHz and 47 GB of memory. The times
below were measured on it.

Clean-checkout ``make signoff``, commit 3cbfcdf
-----------------------------------------------

A fresh clone of commit 3cbfcdf under ``/var/cache``, with an empty build folder and only
``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``TMPDIR`` set and an empty HOME:

- ``make eco`` and then ``make narrow`` (08:03 to 08:30 UTC, 26 minutes, beside the working tree's
  narrow sign-off) built synthesis, the base layout, its routed ECO and the narrow ECO. Both
  ``6_final.def`` files have the SHA-256 of the working tree's: ``a548793a...`` for the base,
  the layout that runs/signoff_base_8.rst signed off (its ``3_place.def`` is ``c89bfebe...``),
  and ``0d2b463b...`` for the narrow one, the layout of runs/signoff_narrow_4.rst.
- ``make signoff`` in the same clone (09:31 UTC) found both layouts up to date and started the
  base sign-off. It took 74 minutes, its ``drc`` check ending 69 minutes in:

  ::

    PASS  slack        42 of 42 items passed, 688 s
    PASS  clocks       16 of 16 items passed, 1043 s
    PASS  sdc          23 of 23 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  rtl          7 of 7 items passed, 1609 s
    PASS  lvs          10 of 10 items passed, 2446 s
    PASS  drc          3 of 3 items passed, 4169 s
    OPEN  goals        4 of 5 items passed, 0 s
          fail die_area_um2: 5.4942e+06 (at most 4.877e+06) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: lock, frozen,
    rebuilt, levels, faults

  Its figures equal those of runs/signoff_base_8.rst, which read the same ``6_final.def`` with
  the constraints before commit 3cbfcdf: setup +1.600 ns, hold +0.128 ns, clock skew 0.548 ns
  and port skew 0.384 ns, clock slew 119.5 ps, 132.3 mW and 0.67% (12.0 mV) of static drop,
  853,371 um2 of cells, 5.80 m of wire, 29 of 30 and 20 of 20 mutants, 99.9% of lines and 99.4%
  of branches; the ``record`` check found every figure within its tolerance of runs/signoff.csv.
  Its ``rtl`` check leaves 19 of 29,556 compare points (the compressor's CRC registers) to
  20,000 random cycles.
- The base own checks then ran: scan shift through all eight chains and the four-state reset
  pass; the clock tree passes at every corner with the figures of runs/signoff_base_8.rst
  (``clk`` 3.112 and 0.575 ns at ss_100C_1v60, 1.717 and 0.311 ns at tt_025C_1v80, 1.154 and
  0.225 ns at ff_n40C_1v95; ``pclk`` 1.712 and 0.033 ns at ss_100C_1v60); the routed
  utilization reads 29.18% against 40 to 44% and fails, open in signoff/pending.
- The clone's narrow sign-off was stopped as it started (10:46 UTC), so that a base
  ``--release`` run could run alone: the machine notes ask for one whole sign-off at a time, and
  these sign-offs took 66 to 75 minutes each. That ``--release`` run was lost with the machine
  before it ended, and left no report. ``make signoff`` was then run to its end in a second
  clean clone (next section).

Clean-checkout ``make signoff``, commit 15c3a38
-----------------------------------------------

Commit 15c3a38 has the flow, constraints and RTL of commit 3cbfcdf and changes only records. A
fresh clone of it under ``/var/cache``, with an empty build folder, only ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME`` and ``TMPDIR`` set and an empty HOME, ran ``make signoff`` to its end:

- ``make eco`` and ``make narrow`` first (11:39 to 11:56 UTC, 17 minutes, beside the base
  ``--release`` run below) built both layouts to the SHA-256 of the working tree's:
  ``a548793a...`` (base) and ``0d2b463b...`` (narrow).
- ``make signoff`` (13:22 to 15:05 UTC, 1 h 43 min, alone on the machine but for the CI run of
  commit b3a81f2 from 14:18 to 14:25) found both layouts up to date and ran both halves, and
  exited 2, as it must while the die goal is open and the routed utilization fails:

  ::

    base:   PASS  drc   3 of 3 items passed, 2792 s
            OPEN  goals 4 of 5 items passed
                  fail die_area_um2: 5.4942e+06 (at most 4.877e+06) [open: ...]
            SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable:
            lock, frozen, rebuilt, levels, faults
            own checks: FAILED: utilization-routed
    narrow: PASS  frozen 3 of 3 items passed, 712 s
            PASS  drc   3 of 3 items passed, 2675 s
            OPEN  goals 4 of 6 items passed
                  fail die_area_um2: 5.1789e+06 (at most 4.877e+06) [open: ...]
                  fail die_area_um2: 5.1789e+06 (at most 4.567e+06) [open: ...]
            SIGNOFF OPEN evb_narrow (not signed off): 29 passed; open: goals; not
            applicable: lock, rebuilt, levels, faults
            narrow checks: FAILED: utilization

- Every other sign-off check passed in both halves, and the ``record`` check found every figure
  within its tolerance of runs/signoff.csv: setup +1.600 and +1.594 ns, hold +0.128 and +0.126
  ns, 132.34 and 132.16 mW. The ``rtl`` check leaves 19 (base) and 17 (narrow) of 29,556 compare
  points, the compressor's CRC registers, to 20,000 random cycles.
- The own checks after each half: scan shift through all eight chains and the four-state reset
  pass in both; the clock tree passes at every corner (base ``clk`` 3.112 and 0.575 ns at
  ss_100C_1v60, 1.717 and 0.311 ns at tt_025C_1v80, 1.154 and 0.225 ns at ff_n40C_1v95; narrow
  3.113 and 0.574, 1.718 and 0.312, 1.154 and 0.225 ns; ``pclk`` 1.712 and 0.033 ns base, 1.460
  and 0.055 ns narrow at ss_100C_1v60); the routed utilization reads 29.18% (base, against 40 to
  44%) and 32.26% (narrow, against 45 to 49%) and fails, open in signoff/pending.

With the layouts built, the whole ``make signoff`` from a clean clone took 17 minutes of layout
and 1 h 43 min of sign-off on the development machine, about two hours, against the three hours
that the earlier sign-off times gave.

In a clone outside the development folder the ``lock`` check has no locked copy to compare and
reads N/A; in the working tree it passes (runs/signoff_narrow_4.rst).

Release bars
------------

Both runs read the layouts of the working tree, rebuilt from commit 15c3a38 (whose flow,
constraints and RTL are those of commit 3cbfcdf; it changed only records) after the build folder
had been lost with the machine: ``make eco`` and ``make narrow`` (11:12 to 11:26 UTC, 14 minutes) gave
``6_final.def`` files with the SHA-256 ``a548793a...`` (base) and ``0d2b463b...`` (narrow), the
layouts of runs/signoff_base_8.rst and runs/signoff_narrow_4.rst. Each run had the machine to
itself.

``signoff run signoff/evb.toml --release`` on the base outline, 11:38 to 12:22 UTC (44 minutes):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 386 s
  PASS  clocks       16 of 16 items passed, 692 s
  PASS  sdc          23 of 23 items passed, 789 s
  PASS  routing      6 of 6 items passed, 904 s
  PASS  ir           2 of 2 items passed, 984 s
  PASS  rtl          7 of 7 items passed, 1019 s
  PASS  lvs          10 of 10 items passed, 1620 s
  PASS  drc          3 of 3 items passed, 2622 s
  FAIL  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.4942e+06 (at most 4.877e+06) [open: ...]
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL evb (not signed off): 29 passed; failed: goals; not applicable: frozen,
  rebuilt, levels, faults

``signoff run signoff/evb_narrow.toml --release`` on the narrow outline, 12:34 to 13:19 UTC (45
minutes):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 350 s
  PASS  clocks       16 of 16 items passed, 607 s
  PASS  sdc          23 of 23 items passed, 609 s
  PASS  frozen       3 of 3 items passed, 699 s
  PASS  ir           2 of 2 items passed, 908 s
  PASS  routing      6 of 6 items passed, 984 s
  PASS  rtl          7 of 7 items passed, 1144 s
  PASS  lvs          10 of 10 items passed, 1686 s
  PASS  drc          3 of 3 items passed, 2659 s
  FAIL  goals        4 of 6 items passed, 0 s
        fail die_area_um2: 5.1789e+06 (at most 4.877e+06) [open: ...]
        fail die_area_um2: 5.1789e+06 (at most 4.567e+06) [open: ...]
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL evb_narrow (not signed off): 30 passed; failed: goals; not applicable: rebuilt,
  levels, faults

Every other check passes in both runs, as in the full runs (design, size, bench, structure,
coverage, crossings, antenna, grid, macros, mutants, equiv, placement, gatesim, parasitics,
electrical, corners, power, constrained and exceptions as well). Under ``--release`` the open die
goal counts as a failure, since the release bars allow nothing open; it is the one failed item in
each outline, the narrow configuration checking its die against both the declared outline and
its own goal. The project lists no ``[[fault]]`` of its own, so the release adds no fault run.
The figures equal those of the full runs: base setup +1.600 ns and hold +0.128 ns, 132.34 mW,
8.5337e+05 um2 of cells; narrow setup +1.594 ns and hold +0.126 ns, 132.16 mW, 8.5414e+05 um2
of cells; the ``record`` check found every figure within its tolerance of runs/signoff.csv. The
``rtl`` check leaves 19 (base) and 17 (narrow) of 29,556 compare points, the compressor's CRC
registers, to 20,000 random cycles.

Each run took 44 to 45 minutes, its ``drc`` check ending last (2,622 and 2,659 s). The earlier
full runs of the same layouts took 66 to 75 minutes; the clean clone's layout build ran beside
the first 17 minutes of the base run here. Why these runs took less was not looked into.
