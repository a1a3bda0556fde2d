Runs
====

One row for each run that decided something. Slack figures are at ss_100C_1v60 with ideal
clocks unless a record says otherwise; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, FIFO depth 4 to 16
     - a30f0c5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 454,787 to 538,111
     - synthesis_size.rst
   * - base placement 1
     - 0ef10e0
     - detailed placement
     - -5.75
     - -12,699
     - 0.37
     - 11,305 at 5 rounds
     - -
     - 591,556
     - place_base_1.rst
   * - base route trial 1
     - 0ef10e0
     - global route, stopped
     - -
     - -
     - -
     - 80,622 after 8 iterations
     - -
     - 591,556
     - route_trial_1.rst
   * - base placement 2, unit registers
     - 7a5306a
     - detailed placement
     - -5.76
     - -8,712
     - 0.33
     - -
     - -
     - -
     - place_base_2.rst
   * - base placement 2, allocator restructured
     - e72cc7e
     - detailed placement
     - -5.63
     - -1,201
     - 0.33
     - -
     - -
     - -
     - place_base_2.rst
   * - base route trial 2
     - e72cc7e
     - global route, stopped
     - -
     - -
     - -
     - 131,860 after 9 iterations
     - -
     - -
     - route_trial_1.rst
   * - base placement 3, head buffers by pointer
     - 251aa70
     - detailed placement
     - -3.20
     - -560
     - 0.37
     - -
     - -
     - -
     - place_base_2.rst
   * - base floorplan experiments, 3,500 to 4,100 um wide, 1,101 to 1,312 um tall
     - 1b3d6f3 to 0445e94
     - global route
     - -
     - -
     - -
     - 6,780 to 81,260
     - -
     - -
     - route_base_1.rst
   * - base layout 1, 3,900 x 1,312 um, density 0.45
     - 0445e94
     - GDS, full sign-off
     - -0.79 (sign-off)
     - -
     - -0.32 (sign-off)
     - 8,123, routed clean
     - 0
     - 884,260
     - route_base_1.rst, signoff_base_1.rst
   * - base layout 2, repairs aimed at sign-off, routed repair
     - efaa85c
     - GDS, full sign-off
     - +1.88 (sign-off)
     - -
     - +0.064 (sign-off)
     - 15,523, routed clean
     - 0
     - 1,000,530
     - signoff_base_2.rst
   * - base layout 3, ports buffered before placement, 300 um tree segments
     - e52fea7
     - detailed route, stopped
     - -
     - -
     - -
     - 25,171
     - 109,151 at the third iteration
     - -
     - signoff_base_2.rst
   * - base layout 4, keep-out blockages, scan output buffers kept
     - e550953
     - detailed route, not finished
     - -
     - -
     - -
     - 16,248
     - 40 to several hundred
     - -
     - signoff_base_2.rst
   * - base layout h1, head flow of the first pass, fresh machine
     - cfedee0
     - detailed route, stopped
     - -
     - -
     - -
     - 16,248
     - 198 at the tenth iteration
     - -
     - route_base_2.rst
   * - base layout 5a, reviewed RTL, 3,900 um
     - a3b11c0
     - detailed route, stopped
     - -
     - -
     - -
     - 26,608
     - 71,913 at the second iteration
     - -
     - route_base_2.rst
   * - base experiments e1 and e3, density 0.40, taller bands
     - a3b11c0
     - global route
     - -
     - -
     - -
     - 34,556 and 18,376
     - -
     - -
     - route_base_2.rst
   * - base layout 5b, placement without timing weights
     - 2fc55ce
     - detailed route, stopped
     - -
     - -
     - -
     - 16,460
     - 8,300 to 9,500 from the sixth iteration
     - -
     - route_base_2.rst
   * - base layout 5c, 4,100 um core
     - 4876d16
     - GDS, full sign-off
     - +1.69 (sign-off)
     - -
     - +0.129 (sign-off)
     - 2,112, routed clean
     - 0 (router), 8 ct.1_b (sign-off)
     - 896,586
     - route_base_2.rst, signoff_base_3.rst
   * - base layout 7, port buffers at their pins, antenna loop after the routed repair
     - f30429b
     - GDS, partial sign-off
     - +1.71 (sign-off)
     - -
     - +0.133 (sign-off)
     - 1,974, routed clean
     - 0 (router)
     - -
     - signoff_base_3.rst
   * - base layout 8, fences dropped before routing, west channel
     - 95227e0
     - GDS, full sign-off
     - +2.07 (sign-off)
     - -
     - +0.106 (sign-off)
     - 1,931, routed clean
     - 0 (router), 27 (sign-off)
     - 914,974
     - signoff_base_4.rst
   * - narrow layout 1
     - 95227e0
     - GDS, full sign-off
     - +1.70 (sign-off)
     - -
     - +0.113 (sign-off)
     - 1,170, routed clean
     - 0
     - 918,716
     - signoff_narrow_1.rst
   * - base layout 9, leaf clusters of 10 sinks within 30 um
     - dfb6c42
     - GDS, full sign-off
     - +1.91 (sign-off)
     - -
     - +0.113 (sign-off)
     - 1,187, routed clean
     - 0 (router), 12 (sign-off)
     - 921,737
     - signoff_base_5.rst
   * - base layout 9, cell area by kind and unit
     - dfb6c42
     - account of the routed layout
     - -
     - -
     - -
     - -
     - -
     - 921,737 (518,539 synthesized)
     - area_base_9.rst
   * - declared outline, placements A, B and C (f1, g1, g2)
     - 84a7f4b
     - detailed placement, own checks
     - -
     - -
     - -
     - 40,073, 46,244, 33,651 at 5 rounds
     - -
     - 894,480, 893,464, 876,667
     - outline_declared.rst
   * - base a1, the router's repairs aimed at sign-off's plain tables
     - 84a7f4b
     - GDS, sign-off slack, electrical and clocks
     - +1.14 (sign-off)
     - 0
     - +0.115 (sign-off)
     - 1,863
     - 0 (router)
     - 901,743
     - route_base_3.rst
   * - base h4 to h15, head-buffer fence, band heights, blockages, density
     - febd34f
     - global routing
     - -
     - -
     - -
     - 200 to 10,527
     - -
     - -
     - route_base_3.rst
   * - layout 9 routed again with the cell contacts as obstructions
     - 79de79d
     - detailed routing
     - -
     - -
     - -
     - -
     - 0 (router), 0 ct.1_b in windows round every sdfstp
     - -
     - drc_ct1b.rst
   * - base layout 10, first planned clock tree (not kept)
     - 4905cca (tree script of 16:09)
     - GDS, sign-off parasitics, slack, electrical, clocks, antenna
     - +1.15 (router)
     - 0
     - +0.06 (router)
     - 1,734
     - 0 (router)
     - 898,000
     - clock_base_1.rst
   * - base layout 11, planned clock tree and routed ECO
     - 4905cca
     - GDS, full sign-off
     - +1.23 (sign-off)
     - -
     - +0.127 (sign-off)
     - 1,720, routed clean
     - 0 (router), 0 (sign-off)
     - 845,946
     - signoff_base_6.rst
   * - base layout 12, the routed ECO's extracted rounds
     - ed4ba7e
     - GDS, full sign-off with --record
     - +1.24 (sign-off)
     - -
     - +0.127 (sign-off)
     - 1,720, routed clean
     - 0 (router), 0 (sign-off)
     - 846,776
     - signoff_base_7.rst
   * - narrow outline, ECO on base layout 12
     - ed4ba7e
     - GDS, full sign-off with --record
     - +1.26 (sign-off)
     - -
     - +0.120 (sign-off)
     - -
     - 0 (router), 1 (sign-off, m4.7)
     - 836,313
     - signoff_narrow_2.rst
   * - router's checker with the hole-area rules on the narrow layout of signoff_narrow_2
     - 37bdefd
     - check of a routed layout in a window around the marker
     - -
     - -
     - -
     - -
     - 0 without the rules, 1 (met4 hole) with them
     - -
     - signoff_narrow_3.rst
   * - narrow outline, ECO with the hole-area rules on base layout 12
     - ec910e2 (working tree and clean clone, same DEF)
     - GDS, full sign-off in the clean clone
     - +1.26 (sign-off)
     - -
     - +0.113 (sign-off)
     - -
     - 0 (router), 0 (sign-off)
     - 836,290
     - signoff_narrow_3.rst
   * - base layout 12 with the release bars (``--release``)
     - ec910e2
     - full sign-off with --release
     - +1.24 (sign-off)
     - -
     - +0.127 (sign-off)
     - 1,720, routed clean
     - 0 (sign-off)
     - 846,776
     - release_1_0.rst
   * - clean-clone ``make signoff``, commit 83a0b16 (a first clone of ec910e2 lost its base
       sign-off to the out-of-memory killer)
     - 83a0b16
     - both outlines to GDS, full sign-off (SIGNOFF OPEN, die goal) and own checks
     - +1.24 base, +1.26 narrow (sign-off)
     - -
     - +0.127 base, +0.113 narrow (sign-off)
     - 1,720 base, routed clean
     - 0 (sign-off), both outlines
     - 846,776 base, 836,290 narrow (same DEFs as above)
     - release_1_0.rst
   * - base a2, a3, slew limit of 1.0 and 0.75 ns (not kept)
     - 84a7f4b
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 703,000, 735,000 with taps
     - route_base_3.rst
   * - declared outline, f3 and f2 (cores of 3,600 and 3,407 um)
     - 84a7f4b
     - detailed placement, own checks
     - -
     - -
     - -
     - 38,916, 61,717 at 5 rounds
     - -
     - 833,469, 868,239
     - outline_declared.rst
   * - routed ECO stage on a1, two tries (the first stopped on fill cells)
     - febd34f
     - ECO route
     - +1.01 (router)
     - 0
     - +0.11 (router)
     - -
     - 0 (router)
     - 307 buffers and 8 hold buffers added
     - route_base_3.rst
   * - clock tree trials ct1 to ct5 on a1's placement
     - 4905cca and the trials' own script versions
     - tree stage; ct1, ct3, ct4 routed
     - +1.04 (router, ct4)
     - 0
     - +0.11 (router, ct4)
     - -
     - 0 (router, ct4)
     - -
     - clock_base_1.rst
   * - narrow ECO trials on layouts 9 and 10 (the second stopped on FIRM taps)
     - d35fa22
     - GDS on layout 9; place stage on layout 10
     - +1.83 (sign-off, layout 9)
     - -
     - +0.086 (sign-off, layout 9)
     - -
     - 0 (router, layout 9)
     - 922,100
     - signoff_narrow_2.rst
   * - overflow by region, layer and class of net: base layout 12, the 42% baseline, placement A
     - 0c560ca
     - detailed placement, congestion check's global route
     - -
     - -
     - -
     - 2,075, 64,093, 53,736 at 5 rounds
     - -
     - -
     - congestion_cause.rst
   * - memory arrangements in the 42% outline, b42 and topo1 to topo4
     - ea0794a (b42: 5f5b98c)
     - detailed placement, own checks
     - +0.81, +1.81, +0.82, +0.69, +1.29 (router)
     - -
     - -
     - 64,093, 34,188, 41,134, 107,780, 115,123 at 5 rounds
     - -
     - 832,226, 829,263, 816,090, 836,078, 837,751
     - topology_1.rst
   * - 42% outline, allocator entries forming their own counts, limit flags and lags (rtl1)
     - bcb31c2
     - detailed placement, own checks
     - +1.33 (router)
     - 0
     - -
     - 73,329 at 5 rounds, against 64,093 unchanged
     - -
     - 848,604
     - rtl_table_split.rst
   * - 42% outline, entry-formed data reads and split entry gates (rtl2)
     - b390c12
     - detailed placement, own checks
     - +1.02 (router)
     - 0
     - -
     - 56,916 at 5 rounds, against 64,093 unchanged
     - -
     - 826,524
     - rtl_table_split.rst
   * - memory buses: read check beside each memory, address copy per stack, 42% outline (bus3;
       base b42)
     - 45d68f4
     - detailed placement, own checks
     - +1.15 (router; base +0.81)
     - 0
     - -
     - 83,987 at 5 rounds (base 64,093); median 82,460 over placement densities 0.43 to
       0.47 (base 64,093, address copies alone 138,505)
     - -
     - 799,327 (base 797,341)
     - memory_buses_1.rst
   * - grid: met4 pitch 108.56 um, grid rebuilt on the placements of b42 and base layout 12;
       g1, b42 placed again with it
     - 44438c2
     - detailed placement, congestion check's global route
     - -
     - -
     - -
     - 56,500 (b42: 63,624 with the grid rebuilt at the old pitch); 1,341 for layout 12 (2,075),
       15 at 30 rounds; g1 118,357
     - -
     - -
     - grid_1.rst
   * - attempts combined, outline ladder from 4.52 to 5.494 mm2 of die (t42 to u55)
     - dea6f49
     - detailed placement, own checks
     - -
     - -
     - -
     - 27,128 (t42) to 429 (u55) at 5 rounds; at the flow's settings 2,516 (5.04 mm2), 72
       (5.21 mm2), 0 (5.494 mm2)
     - -
     - -
     - outline_2.rst
   * - base layout 13: wide middle band, met4 at 108.56 um, entry-formed table reads, full sign-off
     - 79f1a82
     - full sign-off, SIGNOFF OPEN (die goal)
     - +1.60
     - 0
     - +0.128
     - 0 at placement; 84 over the adjusted capacity after the flow's global routing
     - 0
     - 853,371
     - signoff_base_8.rst
   * - narrow outline, ECO on base layout 13 with the strap pair copied into the channel; first
       full sign-off (constraint reader's missing net at a scan port, mended in 3cbfcdf)
     - c2268f3
     - full sign-off with --record, SIGNOFF FAIL (sdc; die goal open)
     - +1.59
     - 0
     - +0.126
     - -
     - 0
     - 854,142
     - signoff_narrow_4.rst
   * - narrow outline, ECO on base layout 13, same layout at the mended constraints
     - 3cbfcdf
     - full sign-off with --record, SIGNOFF OPEN (die goal)
     - +1.59
     - 0
     - +0.126
     - -
     - 0
     - 854,142
     - signoff_narrow_4.rst
   * - clean clone of 3cbfcdf: both layouts rebuilt, ``make signoff`` with its base half (narrow
       half stopped)
     - 3cbfcdf
     - both outlines to GDS (same DEFs); base full sign-off, SIGNOFF OPEN (die goal), own checks
     - +1.60 (sign-off)
     - 0
     - +0.128 (sign-off)
     - 0 at placement
     - 0 (sign-off)
     - 853,371
     - release_1_1.rst
   * - base layout 13 with the release bars (``--release``), first try
     - 3cbfcdf
     - none: ended with the machine before it finished, no report
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_1.rst
   * - base layout 13 with the release bars (``--release``), layout rebuilt at 15c3a38
     - 15c3a38
     - full sign-off with --release, SIGNOFF FAIL (die goal)
     - +1.60
     - 0
     - +0.128
     - 0 at placement
     - 0
     - 853,371
     - release_1_1.rst
   * - narrow ECO on base layout 13 with the release bars (``--release``)
     - 15c3a38
     - full sign-off with --release, SIGNOFF FAIL (die goal)
     - +1.59
     - 0
     - +0.126
     - -
     - 0
     - 854,142
     - release_1_1.rst
   * - clean clone of 15c3a38: both layouts rebuilt, ``make signoff`` to its end
     - 15c3a38
     - both outlines to GDS (same DEFs); both full sign-offs SIGNOFF OPEN (die goal), own checks
       (utilization fails in both)
     - +1.60, +1.59 (sign-off)
     - 0
     - +0.128, +0.126 (sign-off)
     - 0 at placement
     - 0 (sign-off)
     - 853,371, 854,142
     - release_1_1.rst
   * - outline rung u52b, 5.276 mm2, placement
     - f062927
     - detailed placement, congestion check: 1 track of overflow at the column's east edge
     - -
     - -
     - -
     - 1
     - -
     - -
     - outline_3.rst
   * - outline rung u53, 5.348 mm2, placed and routed
     - f062927
     - detailed routing, 0 router violations
     - +1.25 (flow)
     - 0
     - +0.12 (flow)
     - 0 at placement
     - 0
     - -
     - outline_3.rst
   * - u53 through the routed ECO, full sign-off with the base configuration
     - f062927
     - SIGNOFF FAIL: antenna (1 net at a memory pin), ir (supply points of the base die), record
     - +1.00
     - 0
     - +0.131
     - 0 at placement
     - 0
     - 853,240
     - outline_3.rst
   * - outline rung u54, 5.42 mm2, placement (failed start)
     - f062927
     - none: stopped at the synthesis input check, which u53 ran in the same build folder at the
       same moment; not run again
     - -
     - -
     - -
     - -
     - -
     - -
     - outline_3.rst
   * - base layout 14 (u53 taken on as the base), routed ECO with the memory pin buffer, full
       sign-off with ``--record``
     - e249bbb
     - full sign-off, SIGNOFF OPEN (die goal); own clock tree, scan and reset pass, utilization
       fails (30.50%)
     - +0.962
     - 0
     - +0.131
     - 0 at placement
     - 0
     - 853,261
     - signoff_base_9.rst
   * - base layout 14 with ``--record`` and ``--release`` in one run
     - e249bbb
     - none: sign-off refused the pair ("CI and releases compare figures with the record; write
       it in a run of your own")
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_2.rst
   * - narrow ECO on base layout 14, first start
     - e249bbb
     - none: the outline stage stopped on the south met5 supply pin of VDD, which ends 60 um
       inside the strip; commit 9dfc91a cuts it at the new core edge
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_narrow_5.rst
   * - narrow ECO on base layout 14, first build, full sign-off with ``--record``
     - 9dfc91a
     - full sign-off, SIGNOFF OPEN (die goal); own clock tree FAILS at ss_100C_1v60 (3.236 ns,
       0.640 ns), so not taken
     - +1.153
     - 0
     - +0.122
     - -
     - 0
     - 843,632
     - signoff_narrow_5.rst
   * - narrow ECO on base layout 14, rebuilt with the unmoved cells held through the routed
       repair, full sign-off with ``--record``
     - df582b5
     - full sign-off, SIGNOFF OPEN (die goal); own clock tree, scan, reset and hand-off pass,
       utilization fails (33.75%)
     - +1.163
     - 0
     - +0.131
     - -
     - 0
     - 854,648
     - signoff_narrow_5.rst
   * - base layout 14 with the release bars (``--release``)
     - e849bb5
     - full sign-off with --release, SIGNOFF FAIL (die goal)
     - +0.962
     - 0
     - +0.131
     - 0 at placement
     - 0
     - 853,261
     - release_1_2.rst
   * - narrow ECO on base layout 14 with the release bars (``--release``)
     - c1a5fdc
     - full sign-off with --release, SIGNOFF FAIL (die goal)
     - +1.163
     - 0
     - +0.131
     - -
     - 0
     - 854,648
     - release_1_2.rst
   * - clean clone of c1a5fdc: both layouts rebuilt, ``make signoff`` to its end
     - c1a5fdc
     - both outlines to GDS (same DEFs); both full sign-offs SIGNOFF OPEN (die goal), own checks
       (utilization fails in both)
     - +0.962, +1.163 (sign-off)
     - 0
     - +0.131, +0.131 (sign-off)
     - 0 at placement
     - 0 (sign-off)
     - 853,261, 854,648
     - release_1_2.rst
   * - clean clone of 6147496, ``make signoff`` (stopped)
     - 6147496
     - none: stopped in global routing a minute after its start, since the narrow build it would
       reach was being replaced (df582b5)
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_2.rst
   * - base layout 15, first build of the mended RTL, the slot ages read in front of the
       position update (working tree, not committed)
     - 81695b2, RTL changed
     - placement repair, stopped in the clock tree stage
     - -8.816
     - -2,048
     - -
     - -
     - -
     - -
     - port_cases.rst
   * - base layout 15, build 1: the mended RTL, clock split of 1be238b
     - 81695b2
     - routed ECO; own clock check fails at ss (3.788, 1.197 ns), congestion check at placement
       fails (77 tracks); its sign-off stopped
     - +0.44 (ECO)
     - 0
     - +0.12 (ECO)
     - 77 at placement
     - 0 (router)
     - -
     - signoff_base_10.rst
   * - base layout 15, build 2: gate registers cut at gaps of 200 um
     - 02e5b79
     - routed ECO; own clock check fails at ss (3.274, 0.707 ns); its sign-off stopped
     - +0.82 (ECO)
     - 0
     - +0.12 (ECO)
     - 77 at placement
     - 0 (router)
     - -
     - signoff_base_10.rst
   * - base layout 15, build 3: gate groups down to four registers
     - working tree
     - routed ECO; own clock check fails at ss (3.229, 0.645 ns)
     - -
     - -
     - -
     - 77 at placement
     - 0 (router)
     - -
     - signoff_base_10.rst
   * - base layout 15, build 4: taps of at most 96 sinks, full sign-off with ``--record``
     - 2b2bcae
     - full sign-off, SIGNOFF OPEN (die goal); own clock tree (3.114, 0.505 ns at ss), scan and reset
       pass, utilization fails (32.90%)
     - +1.065
     - 0
     - +0.138
     - 77 at placement
     - 0
     - 924,448
     - signoff_base_10.rst
   * - base layout 15, first full sign-off (killed by the kernel's out-of-memory handler)
     - 2b2bcae
     - every check up to ``ir`` passed, killed 13 minutes in beside the narrow sign-off and own
       checks
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_base_10.rst
   * - narrow ECO on base layout 15, full sign-off with ``--record``
     - 2b2bcae
     - full sign-off, SIGNOFF OPEN (die goal); own clock tree, scan and reset pass, utilization
       fails (36.40%)
     - +1.153
     - 0
     - +0.105
     - -
     - 0
     - 925,237
     - signoff_narrow_6.rst
   * - clean clone of 6f54392: both layouts rebuilt, ``make signoff`` to its end
     - 6f54392
     - both outlines to GDS (same DEFs); both full sign-offs SIGNOFF OPEN (die goal), ``record``
       22 of 22; own checks (utilization fails in both)
     - +1.065, +1.153 (sign-off)
     - 0
     - +0.138, +0.105 (sign-off)
     - 77 at placement
     - 0 (sign-off)
     - 924,448, 925,237
     - signoff_base_10.rst
   * - placements of layout 15's netlist with the north band's mouths kept free: 40, 50, 60 and
       100 um, and 100 um on the north and middle bands
     - 0b82d2c (working tree)
     - detailed placement and the own checks at placement
     - +0.80 to +1.47 (repair)
     - -
     - -
     - 0 at 40, 50 and 60 um; 471 at 100 um; 39 on both bands
     - -
     - -
     - signoff_base_11.rst
   * - base layout 16: 50 um mouths in the north band, full sign-off with ``--record``
     - 0b82d2c
     - full sign-off, SIGNOFF OPEN (die goal); own clock tree (3.032, 0.453 ns at ss), scan and reset
       pass, utilization fails (32.51%); hand-off 13 checks pass
     - +1.124
     - 0
     - +0.121
     - 0 at placement
     - 0
     - 912,769
     - signoff_base_11.rst
   * - narrow ECO on base layout 16, first full sign-off (killed by the kernel's out-of-memory
       handler)
     - 0b82d2c
     - every check up to ``corners`` passed, killed 15 minutes in beside the base sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_narrow_7.rst
   * - narrow ECO on base layout 16, full sign-off with ``--record`` run again alone
     - 0b82d2c
     - full sign-off, SIGNOFF OPEN (die goal); own clock tree (3.032, 0.522 ns at ss), scan and reset
       pass, utilization fails (35.95%); hand-off 13 checks and the pin-order comparison pass
     - +1.123
     - 0
     - +0.102
     - -
     - 0
     - 913,183
     - signoff_narrow_7.rst
   * - base layout 16, ``signoff run --release``
     - a5708f0
     - full sign-off with the release bars, SIGNOFF FAIL (die goal alone), ``record`` 22 of 22
     - +1.124
     - 0
     - +0.121
     - -
     - 0
     - 912,769
     - signoff_base_11.rst
   * - ``make congestion-classes`` on layout 15's rebuilt placement: cause of the 77 tracks
     - 114c425
     - congestion check's global route taken apart by region, layer and class of net
     - -
     - -
     - -
     - 77 at placement, all in the north band's door above memory 4
     - -
     - -
     - signoff_base_11.rst
   * - base layout 16, ``signoff run --only electrical`` on the routed ECO, read against the
       ECO's own slew misses on the clock trunk
     - 0b82d2c (working tree)
     - electrical check alone, 19 of 19 items passed, worst slew 0.381 ns at ss_100C_1v60
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_base_11.rst
