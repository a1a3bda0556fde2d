Allocator table reads at 42% utilization
========================================

At 42% utilization (core 3,638.60 x 1,213.12 um, center column 594 um, bands 154, 142 and 84 um)
the unchanged design overflows global routing by 64,093 tracks after detailed placement and its
repair. Two changes to the allocator's bunch table were placed in that outline and judged by the
congestion check's global route (five rip-up rounds), against the placement of the unchanged RTL
in the same outline (b42).

Cause
-----

The congestion check fails on b42 in all four of its regions: 4,504 tracks in the north band,
4,876 in the middle band, 96 in the south band and 3,525 in the column. Its overflow report lists
at most 20,000 gcell edges, though, and on b42 those hold only 36,068 of the 64,093 tracks, in no
particular order. ``make congestion-map`` therefore routes the placed design again in the same
program with the same settings and sums every gcell of the grid by region. Its layer totals agree
with the router's within a few tracks (met1 21,705 against 21,711 on rtl2).

Over the whole grid, half of b42's overflow (30,088 tracks) lies in the north row, the height of
the north memories, where the column and the pair gaps are the only way between the cluster and
the north band. Most of it is on met1 and met2. The south row holds 14,543 and the column itself
5,468. The allocator is the largest unit in the column, with 41,791 cells and 360,605 um2 of
832,226 at placement (``scripts/cell_area.py --by-unit``). Its bunch table of 32 entries is read
by each of the two requests through three 32:1 AND-OR selections (a decision read, a data read
and a lag read for the data lanes), and by the sequencer through one more. The data read alone
took 59 bits of raw page fields for each request, and every request then formed its write page,
next page and write index again from them.

Changes
-------

rtl1 (commit bcb31c2) made the table's updates local as well as narrowing the reads. Each entry
formed its own count, limit flags, lag and margin from the halves that accepted a hit. The decision
read lost the 13-bit count, and the per-request count, limit and lag updates were no longer sent
to the 32 entries. Each entry also formed its write page, next page, write index and fetch flag for
both lanes, which the data read took in place of the raw fields (46 bits a request). The control
fields (count, margin, flags) and the page fields (head, last, tails, fills, successors) got a
clock gate each. The per-entry adders and limit subtractors cost 1,038 cells in the allocator,
synthesis named the limit's fan-out to the 32 subtractors as its latest path, and after the
repair at placement the allocator held 19,400 um2 more than on b42. Overflow rose to 73,329
tracks, so rtl1 failed.

rtl2 (commit b390c12) keeps the narrow data read and the split gates of rtl1 and puts the count,
limit flags and lag back into the decision read and the per-request updates, as in the unchanged
RTL. Every read still starts from a registered slot decode, as the lag read does, so none lies
in series with another inside the allocation loop. The bench figures are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - b42 (unchanged RTL)
     - rtl1
     - rtl2
   * - synthesized cells, area (um2)
     - 55,878, 518,539
     - 56,269, 521,558
     - 55,240, 518,059
   * - clock gates
     - 80
     - 112
     - 112
   * - allocator at synthesis, cells and um2 (attribution)
     - 27,907, 241,762
     - 28,945, 246,793
     - 27,990, 243,455
   * - cells at placement, um2 (``utilization.log``)
     - 114,097, 832,226
     - 115,088, 848,604
     - 110,175, 826,524
   * - utilization at placement
     - 38.93%
     - 39.70%
     - 38.66%
   * - allocator at placement, cells and um2
     - 41,791, 360,605
     - 43,455, 380,022
     - 40,000, 359,761
   * - global route demand (tracks)
     - 856,539
     - 881,712
     - 843,991
   * - overflow, router total (tracks)
     - 64,093
     - 73,329
     - 56,916
   * - overflow on met1, met2, met3, met4, met5
     - 28,378, 12,820, 15,145, 6,745, 1,005
     - 28,457, 20,404, 15,741, 7,845, 882
     - 21,711, 14,945, 12,797, 6,720, 743
   * - check's regions, north, middle, south band, column (capped report)
     - 4,504, 4,876, 96, 3,525
     - 5,250, 4,287, 674, 4,629
     - 5,459, 2,954, 531, 5,755
   * - whole grid, north band
     - 9,135
     - 10,546
     - 8,885
   * - whole grid, middle band
     - 9,904
     - 8,581
     - 4,675
   * - whole grid, south band
     - 167
     - 1,333
     - 829
   * - whole grid, center column
     - 5,468
     - 8,644
     - 7,443
   * - whole grid, north row
     - 30,088
     - 36,923
     - 25,786
   * - whole grid, south row
     - 14,543
     - 15,485
     - 16,526
   * - allocation loop, worst slack at ss_100C_1v60 (ns)
     - +1.119
     - +1.480
     - +1.348
   * - worst setup slack after placement repair (placement log, ns)
     - +0.81
     - +1.33
     - +1.02

The regions overlap, since the column crosses the bands and the rows span the core. The check's
region figures come from its capped report and are partial. rtl2 takes 11% off the overflow and
1.5% off the demand, mostly in the middle band and the north row, and places with 3,922 fewer
cells. Its column and south row overflow more than b42's (met2 in the column, 2,037 against 5,170
tracks). Each design was placed once, so how much of either difference is the change and how much
the placement's spread is not known. The congestion check still fails in every region.

Loop timing
-----------

``make loop-timing`` reads ``3_place.odb`` in the router with the slow corner's libraries,
the placement SDC and the router's stage setup, estimates placement parasitics and reports the
worst setup path from the lag read's registers (the slot decodes of the decision and lag reads,
the request valids, and every entry's lag and margin) to each group of loop ends. Its worst design
slack reads +0.82 ns on b42 and +1.35 ns on rtl1 against +0.81 and +1.33 ns in their placement
logs, but +1.14 ns on rtl2 against +1.02 ns, a difference that was not traced.

.. list-table:: Worst slack (ns) from the lag read's registers
   :header-rows: 1

   * - loop end
     - b42
     - rtl1
     - rtl2
   * - free page (lowest, highest, free count and map)
     - +1.228
     - +1.606
     - +1.445
   * - link write (enable, address, data)
     - +2.954
     - +2.530
     - +2.277
   * - entry tail
     - +1.455
     - +1.535
     - +1.690
   * - other entry fields
     - +1.119
     - +1.480
     - +1.348
   * - write commands and fetches
     - +1.427
     - +1.615
     - +1.384

On b42 the worst path runs from ``decide_decode[13]`` to ``g_entry[6].count[7]`` and on rtl2 from
``decide_decode[16]`` to ``g_entry[21].successor[3]``, both arriving at about 10.3 ns.

Clock gates
-----------

The clock tree script copies a gate for each group of its registers within 200 um, with at least
8 registers a group. ``scripts/gate_spread.py`` applies the same halving rule to the placed cell
origins of each allocator gate's registers. It gives 151 copies on b42, near the 160 or so that
base layout 12 held in its wider column.

.. list-table::
   :header-rows: 1

   * - placement
     - gates
     - registers a gate
     - median spread (um)
     - largest spread (um)
     - copies
   * - b42, one gate an entry
     - 32
     - 78
     - 1,545
     - 1,771
     - 151
   * - rtl2, control gates
     - 32
     - 26
     - 547
     - 1,067
     - 32
   * - rtl2, page gates
     - 32
     - 52
     - 476
     - 770
     - 71

The split takes the spread of a gate's registers to a third, but every gate still spans more than
200 um, so the tree would hold 167 allocator gates and copies against 183.

Function checks on rtl2
-----------------------

The bench passes all twelve runs with the figures of release 1.0 (2.005 hits and 1.000 words a
cycle, latency 9, 4,096 hits at overflow, 3,978 hits at the wait). Sign-off's ``lock``,
``design``, ``bench``, ``mutants`` and ``coverage`` pass. Mutants are caught 29 of 30 and 20 of 20
for control, and the survivor lies in the sequencer (``evb_sequencer.v``, line 246), outside the
changed RTL. Coverage is 99.9% of lines and 99.4% of branches, against 99.6% before. The branch
newly missed is the hold case of an entry's control fields (``evb_alloc.v``, line 587), which the
control gate no longer opens for, since it opens only for a loop update or a clear. The
synthesized netlist and the placed netlist of rtl2 (``3_3_place_gp.v``) are equivalent to the RTL,
and so is the synthesized netlist of rtl1. Sign-off's early checks (``lock``, ``constrained``,
``exceptions``, ``sdc``, ``placement``) pass on rtl2's global placement. ``make ci`` at
``LAYOUT_CORES=4``, which places the base outline, passes all its steps on rtl2.

Commands
--------

rtl2 went through every command below. rtl1 went through them with ``LAYOUT_DIR=build/exp/rtl1``
but for sign-off's function checks, the placed equivalence and the early checks::

  make synth bench equivalence
  signoff run signoff/evb.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
  make place-detail LAYOUT_DIR=build/exp/rtl2 CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 \
      EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 LAYOUT_CORES=4
  make checks LAYOUT_DIR=build/exp/rtl2 CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 \
      EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 LAYOUT_CORES=4
  make equivalence-placed LAYOUT_DIR=build/exp/rtl2 CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 \
      EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 LAYOUT_CORES=4
  make early LAYOUT_DIR=build/exp/rtl2 CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 \
      EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 LAYOUT_CORES=4
  make loop-timing congestion-map LAYOUT_DIR=build/exp/rtl2 LAYOUT_CORES=4
  python3 scripts/gate_spread.py --def build/exp/rtl2/results/sky130hd/evb/base/3_place.def \
      --match 'u_alloc.*u_page_gate'

b42 was read in place (``B42`` stands for its folder, ``build/exp/b42`` of the main build), with
the logs written to this worktree's build folder::

  make loop-timing LAYOUT_DIR=$B42 LOOP_LOG=build/exp/timing/b42_loop.log LAYOUT_CORES=4
  make congestion-map LAYOUT_DIR=$B42 CONGESTION_MAP_LOG=build/exp/timing/b42_congestion_map.log \
      LAYOUT_CORES=4

The unit figures come from ``scripts/cell_area.py --by-unit`` on each synthesized netlist, and on
each ``3_place.def`` with it.

Not run
-------

The clock tree, routing and sign-off's layout checks were not run on either design, so the gate
copies above are the rule's count on the placed registers, not the tree's, and the routed
utilization is not known. Each design was placed once in the 42% outline.

A proof that rtl2's netlist equals the unchanged RTL was tried as well. The registers are the
same, but the reads differ where a slot decode holds more than one match, which no run from reset
reaches. Two proofs from reset, the second with the unreset registers chosen after reset, ran
out of their budgets after 1,140 and 1,160 s without an answer. Neither found a run in which the
two differ at a port.
