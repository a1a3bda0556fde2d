Base outline, third full sign-off run
=====================================

Layout 8 was built with the flow of commit 95227e0 from the RTL of a3b11c0: the 4,100 um core,
placement without timing weights, port buffers at their pins and inside the fence that holds
them, the fences dropped before global routing, a channel of tapped rows west of the west pair,
and the antenna loop after the routed repair. Global routing left 1,931 tracks of overflow with
2 gcell edges short, detailed routing and the routed repair ended with 0 violations, and the
router's antenna check was clean without a further round. It was signed off with::

  signoff run signoff/evb.toml --record --out build/signoff/full

The run took 41 minutes and wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL: 25 checks
passed, three failed (electrical, clocks, drc), and the die goal is open.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 2 (3,900 um, RTL 251aa70)
     - layout 8 (4,100 um, RTL a3b11c0)
   * - worst setup slack, every mode and corner
     - +1.88 ns
     - +2.07 ns (func, ss_100C_1v60)
   * - worst hold slack
     - +0.064 ns
     - +0.106 ns (ff_n40C_1v95)
   * - power on the workload, static IR drop
     - 127.9 mW, 0.49%
     - 125.8 mW, 0.56% (10.1 mV)
   * - pins over the 0.5 ns transition limit at ss_100C_1v60
     - 33
     - 9
   * - clock pins over 150 ps at tt_025C_1v80
     - 0
     - 13 (171.8 ps)
   * - DRC
     - 1 (m4.7)
     - 27 (26 ct.1_b, 1 m3.7)
   * - antennas, LVS, crossings
     - pass
     - pass
   * - routed cells, own utilization script
     - 1.047 mm2, 151,300 cells, 36.9%
     - 0.966 mm2, 143,452 cells, 31.2%
   * - clk insertion and skew, own script, ss / tt / ff
     - 6.94 / 3.79 / 2.47 ns, 1.32 / 0.71 / 0.43 ns
     - 5.78 / 3.16 / 2.11 ns, 0.68 / 0.38 / 0.28 ns

Excerpt::

  FAIL  electrical   17 of 20 items passed, 308 s
          fail slew/func/ss_100C_1v60: 9 pins over; worst clkbuf_3_1__f__000533_/A 0.5603 ns (at most 0.5)
  FAIL  clocks       14 of 16 items passed, 662 s
          fail slew/func/tt_025C_1v80: 171.82 ps (at most 150), u_alloc.g_entry[16].lag$_DFFE_PP0P_/CLK; 13 of 9659 pins over
  FAIL  drc          3 of 6 items passed, 2460 s
          fail rule/ct.1_b: 26 of 'ct.1_b : maximum length of mcon : 0.17um' at (720.47, 694.88) in evb, ...
          fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (2089.56, 1162.38) in evb
  PASS  slack        42 of 42 items passed, 314 s
  SIGNOFF FAIL evb (not signed off): 25 passed; failed: drc, clocks, electrical; open: goals

Each miss stands in signoff/pending. The run also failed on three rows of the pending file that
nothing failed under any more (the port buffer, the met4 hole and the old slew rows), which the
file no longer holds.

Misses
------

The electrical misses sit on two nets. Five pins are on the net from a level-2 buffer of the
clock tree behind an allocator entry's clock gate (``clkbuf_2_1_0__000533_``, a ``clkbuf_8``)
to one level-3 buffer, which the antenna repair at global routing loaded with three diodes, one
of them 90 um north of the net's other pins, so the route runs up the column and back. Four are
on a repair buffer's net that also carries a diode. The routed repair aims clock nets at 0.15 ns
and data nets at 0.4 ns on its own extraction and read both within those aims.

The clock slew misses are 13 flops and a memory clock pin behind leaf buffers of the same gated
trees. An allocator entry's registers are spread over the height of the column, so its gated
tree has long leaf nets. A timing query on sign-off's typical-corner parasitics found 162 pins
of the tree over 150 ps, most of them on the inputs of the tree's own buffers, which the clocks
check does not count.

The 26 ``ct.1_b`` markers (mcon longer than 0.17 um) were not diagnosed. The two that were
looked at lie at row edges beside a tap cell and beside fill cells. Layout 5c had 8 of them.

Own checks on the same layout: ``make scan-sim`` passes (eight chains, seven of 1,355 to 1,357
flops on clk and one of 162 on pclk), ``make reset-sim`` passes, and ``make clock-tree`` fails at
the slow corner only. ``make checks`` on the placed layout passes utilization (28.6%) and fails
density in the FIFO fences (0.64 to 0.76 against 0.60) and congestion (811, 490 and 650 tracks
in the north band, middle band and column after 5 rounds), both listed in signoff/pending.
