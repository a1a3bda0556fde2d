Release 1.0: the release bars and the clean-checkout sign-off
==============================================================

Release 1.0 is the RTL of commit a3b11c0 (frozen) built by the flow of commit 83a0b16: base
layout 12 and the narrow outline's ECO on it with the hole-area rules. It is not signed off.
``signoff run --release`` allows nothing open, and the die goal of the outline declared at RTL
freeze is open in both outlines (runs/outline_declared.rst). The runs below are what the
release rests on.

Release bars, base outline
--------------------------

``signoff run signoff/evb.toml --release`` on the base layout of the working tree at commit
ec910e2 (base layout 12; its ``6_final.def`` has the SHA-256 ``47c9b485...`` that
runs/signoff_base_7.rst read), 45 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 583 s
  PASS  clocks       16 of 16 items passed, 915 s
  PASS  rtl          7 of 7 items passed, 1099 s
  PASS  lvs          10 of 10 items passed, 1669 s
  PASS  drc          3 of 3 items passed, 2576 s
  FAIL  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.4942e+06 (at most 4.877e+06) [open: ...]
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL evb (not signed off): 29 passed; failed: goals; not applicable: frozen,
  rebuilt, levels, faults

Every other check passes as in the full run (lock, design, size, bench, structure, crossings,
coverage, antenna, grid, placement, macros, equiv, mutants, gatesim, parasitics, electrical,
corners, power, constrained, exceptions, sdc, routing and ir as well). Under ``--release`` the
open die goal counts as a failure, as the release bars allow nothing open. The project lists no
``[[fault]]`` of its own, so the release adds no fault run here.

The narrow outline was not run with ``--release``: its die goal is open in the same way (5.179
mm2 against 4.877 and 4.567 mm2), so the release bars would fail it on the same item, and a
second whole sign-off beside the clean-checkout runs would not fit in memory (below).

Notes that the runs print and that bear on the release:

- ``rtl``: 21 of 29,556 compare points (the compressor's CRC registers, ``u_compressor.crc``)
  rest on 20,000 random cycles rather than a proof. The check passes; those points are not
  proven equal.
- ``mutants``: mutant 7 survives and is equivalent at the ports (doc/verification.rst, section
  Mutants).
- ``slack`` and ``power``: every path through a page memory and the memories' power rest on
  their typical-only view, so those figures are estimates.

Clean-checkout ``make signoff``
-------------------------------

``make signoff`` was run in a fresh clone under ``/var/cache`` with an empty build folder, with
only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``TMPDIR`` set and an empty HOME.

First clone, commit ec910e2 (19:18 to 21:13 UTC):

- Synthesis, the base layout and the base ECO rebuilt base layout 12: the base ECO's
  ``6_final.def`` has the same SHA-256 as the one that runs/signoff_base_7.rst signed off, and its
  ``evb.gds`` differs from the working tree's only in the 413 time stamps of its library and
  structure headers (all 22,508,214 records compared).
- The base sign-off was stopped by the kernel's out-of-memory killer 15 minutes in (the sign-off
  process held 11.7 GB), because the base ``--release`` run above ran beside it. The machine
  notes ask for one whole sign-off at a time; two with the router's runs beside them overran the
  47 GB. The run is not counted.
- The base own checks passed but utilization: scan shift (8 chains), four-state reset, the clock
  tree at three corners; routed utilization 28.97% against 40 to 44%, open.
- The narrow ECO built the same layout as the working tree (``6_final.def`` SHA-256
  ``c4df3704...``), and its sign-off read SIGNOFF FAIL only on the stale pending row of the
  closed ``m4.7`` marker, with the die goal open (runs/signoff_narrow_3.rst). Commit 83a0b16
  removes the row.
- The narrow own checks passed but utilization (31.62% against 45 to 49%).

Second clone, commit 83a0b16 (21:13 to 23:28 UTC), one whole sign-off at a time:

- Synthesis, the base layout and its routed ECO took 25 minutes and rebuilt base layout 12
  again (``6_final.def`` SHA-256 ``47c9b485...``).
- Base sign-off, 39 minutes:

  ::

    PASS  slack        42 of 42 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 653 s
    PASS  lvs          10 of 10 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 2333 s
    OPEN  goals        4 of 5 items passed, 0 s
          fail die_area_um2: 5.4942e+06 (at most 4.877e+06) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: lock, frozen,
    rebuilt, levels, faults

- Base own checks: scan shift (8 chains) and four-state reset pass; the clock tree passes at
  every corner (``clk`` 3.101 and 0.456 ns at ss_100C_1v60, 1.688 and 0.274 ns at
  tt_025C_1v80, 1.108 and 0.186 ns at ff_n40C_1v95); routed utilization 28.97% against 40 to
  44% fails, open in signoff/pending.
- The narrow ECO took 19 minutes and built the same narrow layout (``6_final.def`` SHA-256
  ``c4df3704...``).
- Narrow sign-off, 44 minutes:

  ::

    PASS  frozen       3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 2523 s
    OPEN  goals        4 of 6 items passed, 0 s
          fail die_area_um2: 5.1789e+06 (at most 4.877e+06) [open: ...]
          fail die_area_um2: 5.1789e+06 (at most 4.567e+06) [open: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN evb_narrow (not signed off): 29 passed; open: goals; not applicable: lock,
    rebuilt, levels, faults

- Narrow own checks: scan shift (8 chains) and four-state reset pass; the clock tree passes at
  every corner (``clk`` 3.098 and 0.473 ns at ss_100C_1v60, 1.685 and 0.293 ns at
  tt_025C_1v80, 1.099 and 0.192 ns at ff_n40C_1v95); routed utilization 31.62% against 45 to
  49% fails, open in signoff/pending.

``make signoff`` ends with exit status 2 in this clone, since the own utilization checks of both
outlines fail; both sign-off runs exit 0 (SIGNOFF OPEN). In a clone outside the development
folder the ``lock`` check has no locked copy to compare and reads N/A; in the working tree it
passes (base ``--release`` run above).
