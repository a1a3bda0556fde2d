Base outline, fourth full sign-off run
======================================

Layout 9 is layout 8's flow with a clock tree built from leaf clusters of at most 10 sinks within
30 um (``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER``, commit dfb6c42). In layout 8 the clocks
check had read 13 pins over 150 ps at the typical corner behind leaf buffers of the allocator's
gated entry clocks, whose registers spread over the height of the column, and the tree builder's
own clusters gave those leaves long nets. The smaller clusters raised the count of clock buffers
from 1,108 to 3,957. A partial run on this layout (``--only
parasitics,slack,electrical,clocks,antenna``) passed the clocks check first, and the layout was
then signed off in full::

  signoff run signoff/evb.toml --record --out build/signoff/full

The run wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL with 25 checks passed. Two checks failed only on rows of
signoff/pending that nothing failed under any more (the clock slew row and the met3 hole), which
the file no longer holds, and ``drc`` also on 12 ``ct.1_b`` markers, now listed. The electrical
misses and the die goal were open under their rows. With the pending file as it now stands, the
same layout reads SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 8
     - layout 9
   * - worst setup and hold slack
     - +2.07 ns, +0.106 ns
     - +1.91 ns, +0.113 ns
   * - pins over the 0.5 ns transition limit at ss_100C_1v60
     - 9
     - 6
   * - clock pins over 150 ps at tt_025C_1v80
     - 13 (171.8 ps)
     - 0
   * - power on the workload, static IR drop
     - 125.8 mW, 0.56%
     - 131.2 mW, 0.58% (10.5 mV)
   * - DRC
     - 27 (26 ct.1_b, 1 m3.7)
     - 12 (ct.1_b)
   * - routed cells, own utilization script
     - 0.966 mm2, 143,452 cells, 31.2%
     - 0.973 mm2, 144,654 cells, 31.4%
   * - clk insertion and skew, own script, ss / tt / ff
     - 5.78 / 3.16 / 2.11 ns, 0.68 / 0.38 / 0.28 ns
     - 6.36 / 3.47 / 2.29 ns, 0.75 / 0.40 / 0.26 ns

The smaller clusters trade one limit for another. Sign-off's clock slew is met, but the tree has
more levels, and the own insertion check now misses 3.2 ns at the typical corner as well as at
the slow one. The planned trunk and spine, which would take levels out of the upper tree, are
still not built.

The six electrical pins sit on two nets: four on a repair buffer's net that also carries an
antenna diode (up to 0.54 ns), and two on a net of the tree behind an allocator entry's clock
gate (0.54 ns). The routed repair read both within its aims.

The met3 hole of layout 8 is gone, and 12 ``ct.1_b`` markers (mcon longer than 0.17 um) remain,
the first at 1,879.91, 1,129.90 um. Their cause was not found in this pass. The narrow outline of
the previous flow had none.

Excerpt::

  FAIL  drc          3 of 5 items passed, 2555 s
          fail rule/ct.1_b: 12 of 'ct.1_b : maximum length of mcon : 0.17um' at (1879.91, 1129.90) in evb, ...
  FAIL  clocks       16 of 17 items passed, 1343 s
          fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row evb:clocks:slew/*/tt_025C_1v80: remove the row
  OPEN  electrical   17 of 19 items passed, 463 s
          fail slew/func/ss_100C_1v60: 6 pins over; worst load_slew89400/A 0.5449 ns (at most 0.5)
  PASS  slack        42 of 42 items passed, 471 s
  SIGNOFF FAIL evb (not signed off): 25 passed; failed: drc, clocks; open: electrical, goals

Own checks on layout 9: ``make scan-sim`` and ``make reset-sim`` pass, and ``make clock-tree``
fails at the slow and typical corners. The placement is layout 8's, so ``make checks`` reads as
in runs/signoff_base_4.rst. The narrow outline was not built again with the smaller clusters.
