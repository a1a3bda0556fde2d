Base outline, second full sign-off run
======================================

The misses of the first run (runs/signoff_base_1.rst) were mended in the flow, the constraints
and the GDS finish step (commits 14c100d and efaa85c), and the base layout was built again from
the RTL of 251aa70: the router's repairs now aim at sign-off's reading of the paths, with the
PDK's maximum-RC extraction rules, and a last repair runs on the extracted routes. The layout
(layout 2 in the run table) was signed off with the configuration of commit efaa85c::

  signoff run signoff/evb.toml --record --out build/signoff/full

The run took 79 minutes and wrote runs/signoff.csv. The verdict was SIGNOFF FAIL with 27 checks
passed and two failed (drc and electrical). Timing passed in both modes at every corner: the worst
setup slack was +1.88 ns and the worst hold slack +0.064 ns, and the clocks, sdc, constrained
and exceptions checks passed. LVS passed with the memories as black boxes, the routing, antenna
and grid checks passed on the routed database, and the power check read 127.9 mW on the bench's
workload with a static drop of 0.49% (8.7 mV), fed at the 96 strap ends of each net.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1
     - layout 2
   * - die (um)
     - 3,920 x 1,334
     - 3,920 x 1,334
   * - routed standard cells, taps and buffers in, fill and decap out (own script)
     - 0.931 mm2 (135,291 cells), 32.8%
     - 1.047 mm2 (151,300 cells), 36.9%
   * - global-route overflow before detailed routing
     - 8,123 tracks
     - 15,523 tracks, no gcell edge short of free tracks
   * - detailed-route violations
     - 0
     - 0
   * - worst setup slack, sign-off, all modes and corners
     - -0.79 ns (func, ss_100C_1v60)
     - +1.88 ns
   * - worst hold slack, sign-off
     - -0.32 ns
     - +0.064 ns
   * - clk insertion delay and skew at ss_100C_1v60 (own script, sign-off parasitics)
     - 5.46 ns, 0.85 ns (flow's extraction)
     - 6.94 ns, 1.32 ns
   * - clk insertion delay and skew at tt_025C_1v80
     - -
     - 3.79 ns, 0.71 ns
   * - clk insertion delay and skew at ff_n40C_1v95
     - -
     - 2.47 ns, 0.43 ns

The clock tree check (``make clock-tree``) fails at the slow and typical corners. Its farthest
sink is ``u_alloc.g_entry[7].count[0]`` and its nearest ``u_arbiter.bunch_ids[237]``. The tree
builder joins branches in twos, so the tree has 10 to 14 levels of ``clkbuf_8`` and
``clkbuf_16``, and the repair on the routed wires spends skew on the data paths. The planned
trunk and spine, which would cut the levels, have not been built. Sign-off's own clock check
passes: clock slew at the typical corner is within 150 ps and the registers on port paths sit
near the mean arrival.

Misses
------

Each miss stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - what it read
     - cause, and what was done
   * - drc
     - one m4.7 (minimum met4 hole area, 0.2 um2) at 2069.63, 905.88 um
     - a met4 ring closed by routing beside a strap; not yet mended
   * - electrical, slew at ss_100C_1v60 in both modes
     - 33 pins over 0.5 ns, worst 0.74 ns on clock nets behind the allocator's entry clock gates
       (``clkbuf_3_2_0__000514_``), then the APB output port buffers at up to 0.57 ns
     - the router's repairs read these nets within the limit on their own extraction, and the
       port buffers are kept from resizing; a 300 um bound on tree wires and stronger port
       buffers were tried in layout 3 and wrecked routability, so this is open
   * - electrical, port_buffers
     - ``scan_out[2]`` meets logic with no buffer
     - repair replaced the scan output's buffer by inverters during placement; the buffer is now
       kept from repair (e52fea7), which layout 2 predates

Excerpt::

  FAIL  drc          3 of 4 items passed, 4723 s
          fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (2069.63, 905.88) in evb
  FAIL  electrical   16 of 19 items passed, 802 s
          fail slew/func/ss_100C_1v60: 33 pins over; worst clkbuf_3_2_0__000514_/A 0.7357 ns (at most 0.5)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]
  PASS  slack        42 of 42 items passed, 816 s
  SIGNOFF FAIL evb (not signed off): 27 passed; failed: drc, electrical

Own checks
----------

``make scan-sim`` and ``make reset-sim`` pass on the routed netlist of layout 2 (eight chains,
every control output 0 in reset and known after it). ``make clock-tree`` fails as above.

Layout 3
--------

A third layout buffered the ports ahead of global placement with ``buf_8`` cells kept from
repair, and bounded the tree's wires at 300 um. Global routing then left 25,171 tracks of
overflow with 5,508 gcell edges short of tracks at the column's east edge (548% of capacity at
2249, 1090 um), and detailed routing stood at 109,151 violations after three iterations. It was
stopped and both changes were taken back (commit e550953).

Layout 4
--------

The flow at commit e550953 (layout 2's flow with soft blockages over the east keep-out and the
scan output buffers kept from repair, which CI's floorplan check needs) was run to detailed
routing. Global routing left 16,248 tracks of overflow with 177 gcell edges short of tracks,
and detailed routing fell from 37,519 violations to 40 within its first start but rose again to
several hundred in the routed repair's rounds. It had not finished when this record was written,
so the head's flow has no routed and signed-off layout yet.
