Memory buses 1: read data and read address
==========================================

The read side of the page memories was given its own bus plan and judged in the 42% outline (core
3,638.60 x 1,213.12 um, bands of 154, 142 and 84 um, center column of 594 um) after detailed
placement and its repair, by the own congestion check's global route.

Change
------

The sequencer uses all 256 bits of a beat: 22 hit bits of each word, the 8-bit bunch tag that it
compares with ``tag_bunch``, and each word's parity. No word can be dropped, so the reduction is
made in each memory's wrapper instead. In the half cycle after the falling-edge read, the wrapper
checks the parity and the tag (bits 29:22) of ``dout1`` and clears the word when the memory was
not read, and its capture flops take 22 hit bits and one error bit at the first rising edge, as
the 32-bit capture did before. In all, 184 bits leave the memories in place of 256. The wrapper
keeps a copy of the beat's tag and its own read enable beside it (``check_tag``, ``check_valid``),
so the sequencer loses tag stages 1 and 2 and the word masks. A word that was not read now arrives
cleared where before the mask cleared it, and such a word never enters the hit queue, so the
function is the same.

The read address register (``u_sequencer.address_command``) is replaced by one copy a stack of
two memories (``g_read[p].u_read_address``, memories ``2p`` and ``2p + 1``), each taking
``{page, beat}`` at the edge at which the old register did. Synthesis keeps every register under
its RTL name (tools/synth.tcl), and the netlist holds all 36 copy flops, which the flow swaps to
scan flops like every other.

``flow/read_fences.tcl``, sourced by the last line of ``flow/regions.tcl``, fences each memory's
capture and check registers, with the logic found back from the capture registers' data inputs, in
a strip along the half of its ``dout1`` pins nearer the column (``capture0`` to ``capture7``), and
each address copy in the middle band starting at its stack's ``addr1[8:7]`` pins (``read0`` to
``read3``). The first trial (bus1) also copied the tag and the word masks into the stack
registers, and its copy fences, sized at 0.40, read 0.61 to 0.68 after repair. Trial bus2 moved
tag and enable beside each memory and kept strips over the whole ``dout1`` span and copies against
the side edge. Trial bus3, committed, is bus2 with the fences as described above.

Function and synthesis
----------------------

``make bench`` passed all twelve runs with the figures and cycle counts of the base RTL, run for
run (workload 2.005 hits and 1.000 words a cycle, latency 9 cycles, 4,096 hits at overflow, 3,978
at wait). ``signoff run signoff/evb.toml --only lock,design,bench,mutants,coverage`` read SIGNOFF
PARTIAL with all five checks passed: mutants 30 of 30 and control 20 of 20, lines 99.909% and
branches 99.606%. ``make place check-floorplan equivalence-placed early`` on the base outline
passed, the equivalence check found the placed netlist equal to the RTL, and the early sign-off
passed lock, exceptions, constrained, sdc and placement.

.. list-table:: Synthesis (``build/synth/counts.txt``)
   :header-rows: 1

   * - figure
     - base RTL
     - this change
   * - cells
     - 55,878
     - 55,156
   * - flops
     - 9,659
     - 9,670
   * - logic area (um2)
     - 518,539
     - 518,406
   * - ``evb_sequencer`` cells, flops
     - 8,513, 1,248
     - 7,997, 1,223
   * - ``evb_page_ram`` (8) cells, area (um2)
     - 274, 5,193
     - 842, 9,622

The inverter count fell from 6,045 to 5,514, although nothing in the change asks for it, since
synthesis moves with any change of the RTL.

Placement and congestion
------------------------

The base run is the placement ``exp/b42`` of the unchanged design, whose own checks were run on a
copy. Since one run of each is a single draw from a placement that moves a lot with small changes,
the base and bus3 were also placed at placement densities 0.43, 0.44, 0.46 and 0.47 (the flow's is
0.45), and so were the two halves of the change alone: rd1, the read check with its fences and the
old address register, and addr2, the base RTL with the address copies and their fences as in bus3.
Overflow is the global route's total over all layers. The per-region sums of the check stop at the
20,000 gcell edges that the router writes to its report, so they undercount every run here and are
given for the runs at 0.45 alone.

.. list-table:: Runs at placement density 0.45
   :header-rows: 1

   * - run
     - cells after repair (um2)
     - utilization
     - demand
     - overflow
     - north, middle, south, column
   * - base (b42)
     - 797,341
     - 38.93%
     - 856,539 (54.8%)
     - 64,093
     - 4,504, 4,876, 96, 3,525
   * - bus1, tag and masks in the stack copies
     - 809,154
     - 39.48%
     - 891,678 (57.1%)
     - 84,479
     - 4,722, 6,297, 1,026, 2,802
   * - bus2, full-span strips, copies at the side
     - 835,620
     - 40.72%
     - 962,152 (61.6%)
     - 101,737
     - 4,318, 5,257, 893, 4,495
   * - bus3, committed
     - 799,327
     - 39.02%
     - 892,531 (57.1%)
     - 83,987
     - 5,639, 3,671, 578, 6,629
   * - bus4, bus2 without read fences
     - 814,349
     - 39.73%
     - 902,788 (57.8%)
     - 86,933
     - 5,394, 4,151, 825, 4,656
   * - rd1, read check alone
     - 788,037
     - 38.49%
     - 861,487 (55.1%)
     - 62,016
     - 5,580, 3,374, 759, 2,851
   * - addr2, address copies alone
     - 816,120
     - 39.81%
     - 1,028,528 (65.8%)
     - 138,505
     - 8,640, 3,789, 24, 3,610
   * - addr1, address copies alone (fenced at the side)
     - 814,768
     - 39.75%
     - 1,025,154 (65.6%)
     - 141,005
     - 10,088, 3,505, 31, 3,577

.. list-table:: Overflow against placement density
   :header-rows: 1

   * - density
     - base
     - rd1, read check alone
     - addr2, address copies alone
     - bus3, both
     - bus2
   * - 0.43
     - 63,666
     - 100,675
     - 140,459
     - 123,308
     - -
   * - 0.44
     - 66,796
     - 97,256
     - 139,034
     - 65,890
     - 92,385
   * - 0.45
     - 64,093
     - 62,016
     - 138,505
     - 83,987
     - 101,737
   * - 0.46
     - 59,526
     - 111,186
     - 136,784
     - 82,460
     - 122,478
   * - 0.47
     - 117,416
     - 55,461
     - 114,889
     - 53,605
     - -
   * - median (mean)
     - 64,093 (74,299)
     - 97,256 (85,319)
     - 138,505 (133,934)
     - 82,460 (81,850)
     - -

None of the variants lowers the overflow of the outline. The base sits near 64,000 in four of its
five runs. The read check alone and the two changes together scatter from about 55,000 to
123,000 and lie above the base in the median. The address copies alone are worse in every run,
by about twice: with them, the sequencer and its hit queue moved from the middle of the column
into the north band (at 0.45 from y = 641 to y = 1,106 um for the queue), the arbiter and join
moved east, and the north band's cell density rose from 0.36 to 0.48. With the read check as
well, the sequencer stayed where the base has it. The runs do not show why four fenced copies of
nine flops move the cluster so far, and the placement is known to move a lot for small changes
(runs/route_base_3.rst). bus2 was worse than the base at every density tried, and so was bus4
in its one run.

The read bus is a small share of the wiring. From each memory to the hit queue and the error flags
(``read_cone`` below) its nets add up to about 380,000 um, against some 6 to 8 m of wire that
global placement estimates for the block, so even a read bus halved would move the total by a few
percent. The extra overflow of bus2 sat over memories 4 and 5 and along the column's east edge,
where the copy of stack 2 stood and where the checked words of memories 4 to 7 reach the column.
bus3 moved both, and its overflow was below bus2's at 0.44, 0.45 and 0.46.

Read path timing
----------------

``scripts/read_path.tcl`` reads the placed DEF with the ss_100C_1v60 cells and the memory's
typical view (the kit has no other), the flow's constraints of the stage (``3_place.sdc``) and
wires estimated from placement with the platform's RC, and reports the worst setup path through
each memory's ``dout1`` with ideal clocks::

  B=build/exp/bus3/results/sky130hd/evb/base
  LAYOUT_SETTINGS=build/exp/bus3/settings.tcl LAYOUT_DEF=$B/3_place.def LAYOUT_SDC=$B/3_place.sdc \
      openroad -exit -no_init -threads 4 scripts/read_path.tcl

.. list-table:: Read path at ss_100C_1v60, falling-edge read to capture
   :header-rows: 1

   * - run
     - worst slack (ns)
     - path
   * - base (b42)
     - +3.716
     - memory 6, ``dout1[19]`` through six repair cells to ``capture[19]``
   * - bus2
     - +1.608
     - memory 5, ``dout1[27]`` through the parity tree to ``capture_error``
   * - bus3
     - +1.561
     - memory 1, ``dout1[30]`` through the parity tree to ``capture_error``

The memory's clock-to-``dout1`` delay is 0.45 ns from its typical view, so the margin at a real
slow corner is smaller by whatever the memory loses there. The read address into ``addr1`` keeps
more than 8 ns (+8.175 ns in the base, +10.049 ns in bus3), and the copies' inputs from
``{page, beat}`` +8.223 ns (bus3).

Read address and read data nets
-------------------------------

``scripts/read_nets.tcl`` walks the nets behind the named registers through the repair's cells
(names ``load_slew``, ``max_cap``, ``max_length``, ``wire``, ``rebuffer``, ``hold``, ``split``,
``clone``) and the synthesis' buffers, and counts the repair cells, the nets, their half
perimeters and the nets that cross an edge of the center column. ``read_cone`` walks through all
logic from the memories, the capture and check registers and ``tag_bunch`` to the next registers,
each net once.

.. list-table:: Read nets after placement repair, density 0.45
   :header-rows: 1

   * - tree
     - base (b42)
     - bus2
     - bus3
   * - read address register or copies: repair cells
     - 226 (2,379 um2)
     - 106 (771 um2)
     - 74 (719 um2)
   * - ``{page, beat}``: repair cells
     - 42 (304 um2)
     - 113 (1,165 um2)
     - 62 (1,049 um2)
   * - read address pins, farthest from their register (north, side gap, middle, south)
     - 2,305, 2,173, 1,946, 2,151 um
     - 580, 191, 135, 566 um
     - 506, 262, 105, 518 um
   * - ``dout1`` and capture trees: nets, half perimeters
     - 1,734, 221,799 um
     - 1,495, 206,960 um
     - 1,332, 272,136 um
   * - tag trees: repair cells, half perimeters
     - 139, 31,088 um
     - 235, 63,183 um
     - 101, 58,752 um
   * - ``read_cone``: repair cells, half perimeters, column edge crossings
     - 1,725, 380,319 um, 206
     - 1,741, 440,275 um, 276
     - 791, 381,757 um, 260

.. list-table:: Read nets over the five placement densities, lowest to highest (mean)
   :header-rows: 1

   * - figure
     - base
     - rd1
     - addr2
     - bus3
   * - repair cells on the read address register or copies
     - 223 to 253 (232)
     - 202 to 259 (229)
     - 66 to 150 (85)
     - 74 to 127 (104)
   * - repair cells on ``{page, beat}``
     - 24 to 42 (30)
     - 26 to 56 (39)
     - 52 to 72 (57)
     - 44 to 101 (68)
   * - repair cells on the tag trees
     - 40 to 139 (89)
     - 187 to 235 (208)
     - 34 to 59 (45)
     - 93 to 257 (183)
   * - ``dout1`` and capture trees, half perimeters (um)
     - 214,287 to 328,615 (245,919)
     - 180,430 to 240,559 (211,295)
     - 273,359 to 288,323 (280,566)
     - 223,432 to 272,136 (246,625)
   * - ``read_cone``, half perimeters (um)
     - 370,696 to 425,836 (392,043)
     - 381,665 to 404,613 (396,121)
     - 395,002 to 421,148 (405,356)
     - 376,696 to 478,741 (422,403)
   * - ``read_cone``, column edge crossings
     - 181 to 283 (220)
     - 253 to 280 (265)
     - 249 to 266 (259)
     - 247 to 351 (287)

The address copies cut the repair cells on the read address by more than half in every run, with
or without the read check, and bring every pin within about 520 um of its register. They cost 25
to 40 cells more on ``{page, beat}``, whose nets now reach the four copies, so the read address as
a whole carries a third to a half fewer. The read check alone shortens the ``dout1`` and capture
trees by about 14% (rd1 against the base), but the tag then runs to every memory, and the read
path from the memories to the hit queue stays as long as in the base. With both changes (bus3)
the capture trees are as long as in the base, because the checked words start at the memory,
while the base's placer drew the capture flops of the east memories towards the column. In every
variant more of the read nets cross the column's edges than in the base.

Commands
--------

::

  make bench
  signoff run signoff/evb.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
  make synth
  make place-detail LAYOUT_DIR=build/exp/bus3 CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 \
      EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 LAYOUT_CORES=4
  make checks LAYOUT_DIR=build/exp/bus3 CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 \
      EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 LAYOUT_CORES=4
  B=build/exp/bus3/results/sky130hd/evb/base
  LAYOUT_SETTINGS=build/exp/bus3/settings.tcl LAYOUT_DEF=$B/3_place.def \
      openroad -exit -no_init -threads 2 scripts/read_nets.tcl
  make place check-floorplan equivalence-placed early LAYOUT_CORES=4

The density runs add ``PLACE_DENSITY=0.43`` and so on to both make calls. The base runs at other
densities used the flow and netlist of commit 5f5b98c, bus4 the committed RTL with the last line
of ``flow/regions.tcl`` removed, addr1 and addr2 the base RTL with the address copies and their
fences alone (at the side edge and as committed), and rd1 the committed RTL with the sequencer's
address register put back and the copies and their fences taken out.

Not run and open
----------------

- The own congestion check fails in every run, the base included. Beyond it, the density check
  failed bus1 (middle band 0.605, the four copy fences 0.61 to 0.68), bus4 (column 0.616) and
  bus3 at 0.47 (column 0.617). addr1 and all five addr2 runs failed the density of the ``fifo7``
  fence (0.669 to 0.700), and all but one the keep-out check (1 to 8 arbiter cells). The
  ``scan_en`` tree check failed the base at 0.44 and addr2 at 0.47 (212 and 210 pins).
- No clock tree, routing or sign-off timing was run on any of these layouts, so the slacks above
  are placement estimates with ideal clocks, and the memory's slow-corner delay is unknown.
- Why the address copies alone move the cluster was not found. The read check alone and both
  changes together were not told apart from the base by these runs.
- Equivalence was proven on the base outline's placed netlist only.
