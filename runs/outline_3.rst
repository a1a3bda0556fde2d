Outline ladder between 5.21 and 5.494 mm2
==========================================

The ladder of runs/outline_2.rst stepped from 5.21 mm2 of die (u52, 72 tracks of overflow under
the flow's settings, all at the middle band's mouth east of the column) straight to the base
outline (u55, 5.494 mm2, none), and took the base outline on as layout 13. Two rungs between them
were placed here with the flow and constraints of commit f062927 in the working tree (the RTL, grid, bands and
settings of layout 13), judged as before by ``make place-detail checks``: detailed placement with
its repair, then the own congestion check's global route with the flow's layer adjustments and
30 rounds.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - die (mm2)
     - middle band (um)
     - utilization at placement
     - overflow (tracks)
     - where
   * - u52 (runs/outline_2.rst)
     - 3,950.02 x 1,289.28
     - 5.21
     - 300
     - 29.84%
     - 72
     - 62 gcell edges at the column's east edge, x 2,277 to 2,346 um
   * - u52b
     - 3,987.54 x 1,294.72
     - 5.276
     - 308
     - 28.64%
     - 1
     - one horizontal gcell edge at (2,353, 745) um, the column's east edge in the middle band
   * - u53
     - 4,025.06 x 1,300.16
     - 5.348
     - 315
     - 27.99%
     - 0
     - -
   * - u55, layout 13 (runs/outline_2.rst)
     - 4,100.08 x 1,311.68
     - 5.494
     - 330
     - 27.16%
     - 0
     - -

The middle band takes the height that the two memory rows, the 110 um north band and a south gap
of about 40 um leave, as in runs/outline_2.rst. A third rung, u54 (4,062.32 x 1,305.60 um, 5.42
mm2), started beside u53 and stopped at once: both runs checked the synthesis inputs in the same
build folder at the same moment (``build/synth/inputs.sha256``), so it gave no placement. It was
not run again, since u53 below it already routed.

u52b misses by one track at the place where u52 missed by 72, so the limit found in
runs/outline_2.rst still holds: the cluster's wires from the column into the east half of the
middle band. u53 is the smallest outline on the ladder whose placement routes globally with no
overflow. With the placement's spread (runs/outline_2.rst, section Placements spread) one
placement a rung does not fix the limit closer than these steps.

u53 through detailed routing
----------------------------

``make route`` on u53's placement (15:14 to 15:18 UTC, 8 threads) built the planned clock tree,
repaired timing and routed. At the flow's own reading the tree stage left +1.27 ns of setup and
+0.10 ns of hold slack, and the routed stage +1.25 and +0.12 ns; the router ended with 0
violations. Its global routing ended 157 tracks over the flow's adjusted capacity on 153 gcell
edges, none short of tracks, where layout 13's ended 84 over (the weakness that the README lists).

u53 through the routed ECO and a full sign-off
----------------------------------------------

To see what else would stand between u53 and a release, a clean clone of commit f062927 under
``/var/cache`` built u53 as the base layout with the committed flow, given the outline on make's
command line (``make eco CORE_WIDTH=4025.06 CORE_HEIGHT=1300.16 EVB_BAND_MIDDLE=315``, 15:21 to
15:35 UTC), and ran ``signoff run signoff/evb.toml`` on it (15:37 to 16:14 UTC, 37 minutes, alone
on the machine). The committed configuration was not changed for it, so it judged u53 against
the base outline's record and supply points:

::

  FAIL  antenna      0 of 1 items passed, 174 s
        fail nets: 1 nets break an antenna rule: net3732 on met4 at
        g_page[5].u_page_ram.u_sram/din0[29] (ratio 4759.20, at most 400.00)
  PASS  electrical   19 of 19 items passed, 333 s
  PASS  slack        42 of 42 items passed, 335 s
  PASS  clocks       16 of 16 items passed, 630 s
  PASS  sdc          23 of 23 items passed, 698 s
  PASS  routing      6 of 6 items passed, 805 s
  PASS  rtl          7 of 7 items passed, 913 s
  PASS  lvs          10 of 10 items passed, 1406 s
  PASS  drc          3 of 3 items passed, 2180 s
  OPEN  goals        4 of 5 items passed, 0 s
        fail die_area_um2: 5.3476e+06 (at most 4.877e+06) [open: ...]
  FAIL  record       18 of 22 items passed, 0 s
  SIGNOFF FAIL evb (not signed off): 25 passed; failed: antenna, ir, record; open: goals

- ``ir`` ended in an error on both rails: "power.sources: ['met5', 0.8, 1316.48] lies on no wire
  of VDD". The supply points of ``signoff/evb.toml`` are those of the base die, and the u53 die
  is 75 um narrower and 11.5 um lower, so points placed for the base grid miss its straps. A u53 layout
  needs its own points, written from its grid as the base ones were.
- ``antenna``: memory 5's write data pin ``din0[29]`` is on a net from the repeater
  ``load_slew3740`` to that pin and to the repeater ``load_slew3741``, with 180 um of met4 on
  the column x of the pin, and sign-off read a side-area ratio of 4,759 against 400. Both
  repeaters are the flow's own, from its repair after global routing, and not the routed ECO's:
  the same antenna reading of the flow's ``6_final.def`` before the ECO, with the same views
  and the OpenROAD build that sign-off runs, names the same net (a diagnosis outside the flow, whose
  commands are below). The router's own check, in the flow and in the ECO, reads that net at
  1,310 against 3,313: it sums the gates on the net (the pin's 0.06 um2 and the repeater's
  input) and credits the repeater's diffusion below the met4, where sign-off's reading counted
  the memory pin's gate alone and no diffusion (887.77 of gate ratio against 245.06). It is
  not a rule of length: layout 13's nets into the same kind of met4 pins carry up to 550 um of
  met4 (memory 2's ``addr1[7]``) and read the same in both, and on u53 61 such nets carry more
  than 21 um and only this one broke. Layout 13 met no such net. The routed ECO now reads
  sign-off's antenna report of the routed layout with its parasitics and drives each memory pin
  that it names from a buffer beside the pin (flow/memory_pins.tcl), so that the long wire ends
  on the buffer's input.
- ``record`` compares with layout 13's figures in runs/signoff.csv, so it fails on die, core,
  wire length and setup slack, as any other outline would.
- Figures: setup +0.998 ns against layout 13's +1.600 (the ECO's repair of 26 to 32 slew misses
  left +0.54 ns at its own reading, against +1.41 before), hold +0.131 ns, 853,240 um2 of cells,
  6.01 m of wire against 5.80, 133.17 mW. Every other check passed, DRC and LVS included.

So u53 routes and times, but did not yet pass sign-off: its supply points, the antenna at a
memory pin and its lower setup margin after the ECO's slew repair stood before it could be taken
on. runs/signoff_base_9.rst takes it on as the base layout.

.. figure:: images/outline_3_u53.png

   u53 routed (the flow's ``6_final.def`` before the routed ECO): the base floorplan in a core
   75 um narrower and 11.5 um lower, with the middle band at 315 um.

What it means for the outline
-----------------------------

Layout 13 (5.494 mm2) is not the smallest outline that routes: u53 is 2.7% smaller (5.348 mm2)
and routes. It is still 9.7% over the 4.877 mm2 declared at RTL freeze, and its routed utilization
would be about 30% against 40 to 44%, so the die goal and the utilization stay open either way.
u53 was found after release 1.1 had been signed off as far as it goes, and was not taken on as
the base layout then: besides the three misses above, that needed both full sign-offs with
``--record``, the narrow ECO on it, both runs with the release bars and ``make signoff`` in a
clean clone. Commit e249bbb later took it on as base layout 14 with its own supply points and the
memory pin buffer of the routed ECO, and both outlines read SIGNOFF OPEN on the die goal alone
(runs/signoff_base_9.rst, runs/signoff_narrow_5.rst, runs/release_1_2.rst).

Commands, from the working tree at commit f062927, floorplan and placement at the flow's pinned
four threads::

  make place-detail checks LAYOUT_DIR=build/exp/u52b CORE_WIDTH=3987.54 CORE_HEIGHT=1294.72 \
      EVB_BAND_NORTH=110 EVB_BAND_MIDDLE=308 EVB_MET4_PITCH=108.56
  make place-detail checks LAYOUT_DIR=build/exp/u53 CORE_WIDTH=4025.06 CORE_HEIGHT=1300.16 \
      EVB_BAND_NORTH=110 EVB_BAND_MIDDLE=315 EVB_MET4_PITCH=108.56 LAYOUT_CORES=4
  make route LAYOUT_DIR=build/exp/u53 CORE_WIDTH=4025.06 CORE_HEIGHT=1300.16 \
      EVB_BAND_NORTH=110 EVB_BAND_MIDDLE=315 EVB_MET4_PITCH=108.56

The antenna diagnosis read the flow's routed DEF of u53 (before the routed ECO) and of layout 13
with the views that sign-off's layout step reads, in the OpenROAD build that sign-off runs
(``openroad``, whose database is a revision older than the flow's), 2026-12-21::

  read_lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  read_lef build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
  read_def build/layout/base/results/sky130hd/evb/base/6_final.def
  check_antennas -report_file antenna.rpt
  check_antennas -net net3732 -verbose

u53: 1 net and 1 pin violation, net3732 at memory 5's ``din0[29]``, as sign-off reported on the
ECO's layout; layout 13: none. The same ``-verbose`` reading in the router's own build, the flow's, on
the flow's and the ECO's databases gave the 1,310 against 3,313 above. The lengths of met4 on the
nets into met4 memory input pins come from ``scripts/memory_pin_met4.tcl`` on the flow's routed
DEF of each layout (``LAYOUT_SETTINGS=build/layout/base/settings.tcl LAYOUT_DEF=... $OPENROAD_EXE -exit
-no_init scripts/memory_pin_met4.tcl``, with the flow's router as tools/tools.mk names it): 344 such pins in each, 61 nets over 21 um of met4
perimeter in each, up to 620 um on u53 (memory 4's ``addr1[8]``) and 550 um on layout 13.
