Release 1.2: the smallest routable outline, its clean-checkout sign-off and the release bars
===========================================================================================

Release 1.2 is the RTL of commit b390c12 (unchanged since release 1.1) built by the flow and
constraints of commit df582b5: base layout 14, the 5.348 mm2 outline that runs/outline_3.rst
found to be the smallest that routes without overflow (runs/signoff_base_9.rst), and the narrow
outline's ECO on it (runs/signoff_narrow_5.rst). It is **not signed off**. Both outlines read
SIGNOFF OPEN with the die goal of the outline declared at RTL freeze open, and the own routed
utilization checks fail in both outlines (30.50% base, 33.75% narrow). ``signoff run
--release``, which allows nothing open, fails on both outlines on the die goal alone (Release
bars, below). Releases 1.0 and 1.1 stay as they were declared (runs/release_1_0.rst,
runs/release_1_1.rst).

What changed against release 1.1:

- the base outline: core 4,025.06 x 1,300.16 um with a middle band of 315 um, die 4,045.30 x
  1,321.92 um (layout 13: 4,120.32 x 1,333.44), and the supply points of sign-off's power table
  written from its grid (commit e249bbb);
- the routed ECO drives each memory pin that sign-off's antenna report of the routed layout names
  from a buffer beside the pin (commit e249bbb, flow/memory_pins.tcl);
- the narrow ECO cuts a supply pin whose strap ends inside the strip (commit 9dfc91a) and holds
  every cell that it did not move through the flow's routed repair (commit df582b5).

The development machine has 15 cores of an Intel Xeon at 2.0 GHz and 47 GB of memory. The times
below were measured on it. The used memory, sampled every 30 seconds through the session, peaked
at 44 GB (17:40 UTC) while the base and narrow sign-offs with ``--record`` ran beside each other,
and reached 36 GB with one sign-off beside the clean clone's layout build, whose routed ECO
runs sign-off's extraction and antenna check.

Release bars
------------

``signoff run signoff/evb.toml --release`` on base layout 14 at commit e849bb5 (18:09 to 18:53
UTC, 44 minutes, beside the narrow sign-offs), after its recorded run:

::

  PASS  antenna      1 of 1 items passed, 194 s
  PASS  electrical   19 of 19 items passed, 361 s
  PASS  slack        42 of 42 items passed, 366 s
  PASS  clocks       16 of 16 items passed, 709 s
  PASS  ir           2 of 2 items passed, 878 s
  PASS  rtl          7 of 7 items passed, 981 s
  PASS  lvs          10 of 10 items passed, 1612 s
  PASS  drc          3 of 3 items passed, 2619 s
  FAIL  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.3476e+06 (at most 4.877e+06) [open: the base die is 4,045.30 x
        1,321.92 um (5.348 mm2) ...]
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL evb (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt,
  levels, faults

The release bars turn the open die goal into a failure and fail nothing else; the ``record``
check finds every figure within its tolerance of the recorded run. A first try at 17:22 UTC asked
for ``--record`` and ``--release`` in one run, and sign-off refused the pair before it ran any
check ("CI and releases compare figures with the record; write it in a run of your own"), so the
record and the release bars are two runs of each outline.

``signoff run signoff/evb_narrow.toml --release`` on the narrow layout at commit c1a5fdc
(19:22 to 20:03 UTC, 41 minutes, beside the clean clone's layout build and base sign-off), after
its recorded run:

::

  PASS  antenna      1 of 1 items passed, 230 s
  PASS  electrical   19 of 19 items passed, 391 s
  PASS  slack        42 of 42 items passed, 398 s
  PASS  clocks       16 of 16 items passed, 647 s
  PASS  frozen       3 of 3 items passed, 702 s
  PASS  ir           2 of 2 items passed, 953 s
  PASS  lvs          10 of 10 items passed, 1618 s
  PASS  drc          3 of 3 items passed, 2475 s
  FAIL  goals        4 of 6 items passed, 0 s
        fail die_area_um2: 5.0472e+06 (at most 4.877e+06) [open: ...]
        fail die_area_um2: 5.0472e+06 (at most 4.567e+06) [open: ...]
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL evb_narrow (not signed off): 30 passed; failed: goals; not applicable: rebuilt,
  levels, faults

Both outlines fail the release bars on the die goal alone.

Clean-checkout ``make signoff``
-------------------------------

A first clean clone, of commit 6147496, started ``make signoff`` at 18:18 UTC and was stopped
a minute later, in its global routing, when the own clock check of the first narrow build failed
(runs/signoff_narrow_5.rst): its narrow half would have built the layout that commit df582b5
replaced. It left no result.

A fresh clone of commit c1a5fdc under ``/var/cache``, with an empty build folder, only
``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``TMPDIR`` set and an empty HOME, ran ``make
signoff`` to its end (19:21 to 21:06 UTC, 1 h 45 min; beside the narrow run with the release
bars for its first 42 minutes):

- Synthesis, the base layout and its routed ECO: 27 minutes. The ECO's ``6_final.def`` has the
  SHA-256 of the working tree's, ``464a14fd...``, the layout of runs/signoff_base_9.rst (its
  ``3_place.def`` is ``a95cef9d...``, u53's).
- The base sign-off, 39 minutes:

  ::

    PASS  antenna      1 of 1 items passed, 162 s
    PASS  electrical   19 of 19 items passed, 354 s
    PASS  slack        42 of 42 items passed, 373 s
    PASS  clocks       16 of 16 items passed, 697 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  rtl          7 of 7 items passed, 953 s
    PASS  lvs          10 of 10 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 2360 s
    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN evb (not signed off): 28 passed; open: goals; not applicable: lock, frozen,
    rebuilt, levels, faults

  with the figures of the recorded run: setup +0.962 ns, hold +0.131 ns, clock skew 0.509 ns
  and port skew 0.318 ns, clock slew 107.2 ps, 133.2 mW and 12.1 mV of static drop, 853,261
  um2 of cells, 6.01 m of wire. ``lock`` is not applicable in a clone outside the project's
  folder, as in the clean clones of release 1.1.
- The base own checks, 5 minutes: scan shift through all eight chains and the four-state reset
  pass, the clock tree passes at every corner with the figures of runs/signoff_base_9.rst
  (``clk`` 3.169 and 0.534 ns at ss_100C_1v60), and the routed utilization reads 30.50% and
  fails, open in signoff/pending.
- The narrow ECO, 2 minutes: ``6_final.def`` SHA-256 ``1234faa6...``, the layout of
  runs/signoff_narrow_5.rst.
- The narrow sign-off, 28 minutes, alone on the machine: SIGNOFF OPEN on the die goal alone,
  ``record`` 22 of 22, every other check passed (``drc`` 1,688 s).
- The narrow own checks, 3 minutes: scan, reset and the clock tree pass (``clk`` 3.167 and
  0.532 ns at ss_100C_1v60), the routed utilization reads 33.75% and fails.

``make signoff`` exits with status 2, since the own utilization checks fail in both outlines;
every sign-off verdict is SIGNOFF OPEN on the die goal alone, as in the recorded runs.
