Attempts combined, and the outline that routes
===============================================

Four attempts were judged on their own in the 42% outline (core 3,638.60 x 1,213.12 um), each
against the unchanged design placed there (b42, 64,093 tracks of overflow after the congestion
check's global route of five rounds):

.. list-table::
   :header-rows: 1

   * - attempt
     - acts on
     - overflow (tracks)
     - record
   * - baseline b42
     - -
     - 64,093
     - runs/congestion_cause.rst
   * - grid: met4 pitch 108.56 um, on b42's placement
     - the grid's share of met2 to met4
     - 56,500
     - runs/grid_1.rst
   * - memory buses: read check beside each memory, address copy per stack (bus3)
     - read data and read address
     - 83,987 (53,605 to 123,308 over five densities; base 59,526 to 117,416)
     - runs/memory_buses_1.rst
   * - cluster RTL: entry-formed data reads, two gates per entry (rtl2)
     - bunch table reads, the entry gate's copies
     - 56,916
     - runs/rtl_table_split.rst
   * - topology: wide middle band (topo1)
     - the cluster's wires across the north row
     - 34,188
     - runs/topology_1.rst

The class table of the baseline put the arbiter's nets, the bunch table entries and its read
multiplexers on top, 78% of them behind repair buffers, and two thirds of the overflow over the
memories, where the router has no track (runs/congestion_cause.rst). The wide middle band acts
on that directly and gave the largest gain. The grid and the RTL change each took about a tenth.
The read bus change could not be told apart from the placement's spread, cost 2.2 ns of read-path
margin, and was taken back out of the RTL. The others went on together.

Placements spread
-----------------

The placer's routability passes end at different target densities from run to run, and a
placement that stops at 0.45 comes out with 20 to 30% more wire than one that goes on to 0.68.
Two placements of nearly the same design can therefore differ by a factor of two in overflow
(runs/grid_1.rst, section Placed again, and the density runs of runs/memory_buses_1.rst). Each
figure below is one placement, and the choice of outline rests on the whole ladder, not on one
run. The placer's result also changes with its thread count, so all runs here used four threads,
and the flow now pins its floorplan and placement stages at four (``LAYOUT_PLACE_CORES``).

Combined, and the outline ladder
--------------------------------

The combined runs use the wide middle band (``EVB_BAND_NORTH = 110``, the middle band taking
the rest but about 36 um), met4 at 108.56 um and, from u42 on, the RTL of rtl2 (55,240 cells).
First judged as the attempts were, with five rounds and the platform's flat layer adjustment of
0.2:

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - die (mm2)
     - change
     - utilization at placement
     - HPWL (m)
     - overflow, 5 rounds
   * - t42
     - 3,638.60 x 1,213.12
     - 4.52
     - topo1 and grid, RTL as b42
     - 38.25%
     - 4.98
     - 27,128
   * - u42
     - 3,638.60 x 1,213.12
     - 4.52
     - topo1, grid and rtl2
     - 37.90%
     - 4.65
     - 11,032
   * - u42d
     - 3,638.60 x 1,213.12
     - 4.52
     - u42 at placement density 0.60
     - 39.47%
     - 5.25
     - 30,202
   * - t49
     - 3,794.08 x 1,256.64
     - 4.875
     - topo1 and grid, RTL as b42
     - 34.10%
     - 5.50
     - 22,356
   * - u49
     - 3,794.08 x 1,256.64
     - 4.875
     - topo1, grid and rtl2
     - 35.02%
     - 6.01
     - 35,169
   * - u49d
     - 3,794.08 x 1,256.64
     - 4.875
     - u49 at placement density 0.60
     - 33.21%
     - 4.70
     - 3,647
   * - u50
     - 3,870.14 x 1,272.96
     - 5.04
     - topo1, grid and rtl2
     - 31.33%
     - 4.95
     - 3,666
   * - u52
     - 3,950.02 x 1,289.28
     - 5.21
     - topo1, grid and rtl2
     - 29.84%
     - 5.22
     - 1,651
   * - u55
     - 4,100.08 x 1,311.68
     - 5.494
     - topo1, grid and rtl2 in the base outline
     - 27.16%
     - 5.13
     - 429

The 4.875 mm2 die is the outline declared at RTL freeze. The congestion check then changed to
route as the flow's global routing stage does: its layer adjustments (0.2 on met1, 0.15 on met2,
0.1 above, in ``flow/route_adjust.tcl``) and its 30 rounds. Before, it routed with the platform's
0.2 on every layer and five rounds, so it read more overflow than the flow would meet. The same
placements, routed again:

.. list-table::
   :header-rows: 1

   * - run
     - die (mm2)
     - overflow, 30 rounds, flat 0.2
     - overflow, the flow's settings
     - where
   * - u49d
     - 4.875
     - -
     - 2,399
     - -
   * - u50
     - 5.04
     - 4,257
     - 2,516
     - -
   * - u52
     - 5.21
     - 588
     - 72
     - 62 gcell edges at the column's east edge, x 2,277 to 2,346 um, across the middle band
       and the memory corners beside it
   * - u55
     - 5.494
     - -
     - 0
     - -

Base layout 12's own placement, with only the grid rebuilt at the new pitch, read 15 tracks with
30 rounds and the flat adjustment (runs/grid_1.rst).

Decision
--------

Only the base outline's placement (u55) routes globally without overflow. At 5.21 mm2 the
middle band's mouth east of the column was 72 tracks short, and every smaller outline was short by
thousands. The base layout that goes on (layout 13) is therefore u55: the base outline, the wide
middle band, met4 at 108.56 um and the RTL of rtl2. Built by the flow, its placement is u55's to
the byte (``3_place.def`` SHA-256 c89bfebe...). The die goal (5.494 against 4.877 mm2) and the
utilization stay open in signoff/pending with these figures. What limits a smaller outline is the
cluster's traffic from the column into the east half of the middle band, and the placement's
spread, which moves the overflow of one outline by more than the step to the next.

Later, runs/outline_3.rst placed two rungs between 5.21 and 5.494 mm2: 5.276 mm2 was one track
short at the same mouth, and 5.348 mm2 routed without overflow.

Commands (vars as in each row; ``LAYOUT_CORES=4`` throughout)::

  make place-detail checks LAYOUT_DIR=build/exp/u52 CORE_WIDTH=3950.02 CORE_HEIGHT=1289.28 \
      EVB_BAND_NORTH=110 EVB_BAND_MIDDLE=300 EVB_MET4_PITCH=108.56 LAYOUT_CORES=4
  LAYOUT_SETTINGS=build/exp/u52/settings30.tcl LAYOUT_DEF=build/exp/u52/pf.def \
      openroad -exit -no_init -threads 3 scripts/congestion.tcl

with ``settings30.tcl`` the folder's ``settings.tcl`` with 30 rounds. The other middle bands were
230 (42% outline), 270 (4.875 mm2), 285 (5.04 mm2) and 330 um (base outline), and u42d and u49d
added ``PLACE_DENSITY=0.60``.

Not run on these placements: clock tree, routing and sign-off, except u55, which the flow took on
as layout 13 (runs/signoff_base_8.rst).

The combined design under the present check
-------------------------------------------

``make congestion-classes`` (with the check's present settings, at commit ef896e4) took the
baseline b42, the combined u42 and u55 (layout 13's placement) apart by region and class.
Overflow in tracks:

.. list-table::
   :header-rows: 1

   * - region
     - b42
     - u42
     - u55
   * - north row (over the north memories, with the gaps)
     - 22,261
     - 1,929
     - 0
   * - south row
     - 19,444
     - 1,803
     - 0
   * - middle band, with its mouths west and east of the column
     - 6,016 (175, 478)
     - 247 (0, 354)
     - 0
   * - north band (mouths 70, 2,800 in b42; 63, 216 in u42)
     - 2,688
     - 5
     - 0
   * - south band
     - 1,125
     - 84
     - 0
   * - center column
     - 4,784
     - 39
     - 0
   * - total
     - 60,790
     - 4,806
     - 0

The classes with the most crossings of overflowing edges, b42 then u42: arbiter 37,060 and 1,901,
bunch table entries 24,333 and 2,122, the table's read multiplexers 17,377 and 1,191, FIFO to
arbiter 15,623 and 1,495, sequencer 13,739 and 1,050, memory write buses 12,965 and 803, clock
(the ideal clock's nets at placement) 6,187 and 1,033, read data 3,778 and 591. Under the flow's
settings the attempts together took the 42% outline from 60,790 to 4,806 tracks (92%). What is
left lies along the column's east edge and over memories 4 and 5 beside it, on the cluster's
wires between the column and the east half of the middle band:

.. figure:: images/congestion_u42.png

   u42, the attempts combined in the 42% outline: overflow (orange to red) along the column's
   east edge and over memories 4 and 5.

.. figure:: images/congestion_b42_flow.png

   b42, the unchanged design in the same outline, under the same check.
