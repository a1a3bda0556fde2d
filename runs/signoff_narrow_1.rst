Narrow outline, first full sign-off run
=======================================

The narrow outline cuts 236.44 um from the east edge of the 4,100 um base core, a tenth of the
core less the memories, and keeps the north, west and south pins in place; the east pins move
with the edge and the memories keep their positions (doc/floorplan.rst). It was built with the
same flow and netlist as base layout 8 (flow 95227e0, RTL a3b11c0, ``make layout
OUTLINE=narrow``) and signed off with the narrow grid's feed points::

  signoff run signoff/evb.toml -D outline=narrow --out build/signoff/narrow

The run was not recorded. It took about 42 minutes and read SIGNOFF FAIL with 25 checks passed.
Global routing left 1,170 tracks of overflow, and detailed routing and the routed repair ended
with 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - base layout 8
     - narrow layout 1
   * - die (um)
     - 4,120.32 x 1,333.44 (5.49 mm2)
     - 3,883.88 x 1,333.44 (5.18 mm2)
   * - worst setup and hold slack
     - +2.07 ns, +0.106 ns
     - +1.70 ns, +0.113 ns
   * - power on the workload, static IR drop
     - 125.8 mW, 0.56%
     - 124.7 mW, 0.50% (9.0 mV)
   * - pins over the 0.5 ns transition limit
     - 9
     - 0
   * - clock pins over 150 ps at tt_025C_1v80
     - 13 (171.8 ps)
     - 17 (198.5 ps)
   * - DRC
     - 27
     - 0
   * - antennas, LVS, crossings, routing, grid
     - pass
     - pass

Its real misses are the clock slew at the typical corner (17 of 9,659 pins behind the
allocator's gated trees, as in the base outline) and the die goal. Its ``electrical`` and
``drc`` checks failed only on rows of signoff/pending that name misses of the base outline
(at the time of the run, the rows of layout 2), since both outlines run under the name ``evb``
and share the file. Its ``record`` check failed because the recorded figures in runs/signoff.csv
are the base outline's. The narrow outline has not been through the own checks (scan shift,
reset, clock tree).
