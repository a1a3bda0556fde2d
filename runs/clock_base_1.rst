Base outline, the planned clock tree
====================================

Layout 9's clock tree was the tree builder's own, shaped only by leaf clusters of 10 sinks within
30 um. It had 3,957 buffers and up to 17 levels of mostly single-fanout buffers from the ``clk``
pin to the clock gates, with four more below each gate, and read 6.36 ns of insertion delay and
0.75 ns of skew at ss_100C_1v60 and 3.47 ns at tt_025C_1v80 against 3.2 ns and 0.6 ns.

``flow/clock_tree.tcl`` now builds the tree of the specification before the tree builder runs.
It finds the memories, the core and the ``clk`` pin in the database and places, on clkbuf_16,
roots at the pin, spine drivers at the top of the trunk in the middle band, branch buffers in
the memory gaps and along the bands, and taps among their sinks. Every clock gate stands among
its registers, and an allocator entry's gate is copied for each group of its registers within
200 um, since an entry's registers spread over up to 465 x 1,060 um of the column. Trunk, spine
and branch nets get a rule of double width and spacing. The tree builder then builds only the
leaves below the taps and gates (``clock_tree_synthesis -clk_nets``), in clusters of at most
24 sinks within 80 um on clkbuf_8 and clkbuf_16. ``flow/cts_repair.tcl`` evens out the taps and
gates with clkbuf_2 delay buffers until the mean arrival under each meets the arrival that nine
in ten reach, and then repairs timing.

The script was developed on a1's placement in five trial layouts (ct1 to ct5, 4 threads each),
each judged at the tree stage and three of them routed, extracted with the kit's rules and
checked with ``scripts/clock_tree.tcl``. Among the lessons: tree nets named like instances lost
their parasitics in the SPEF reader (STA-1652), so the check passed at 2.53 ns where the tree
read 3.31 ns, and nets are now named ``clk_*`` and cells ``clock_*``; without the gate copies
skew read 0.98 ns at ss_100C_1v60; and the CTS-stage repair dragged buffers back into fences
up to 1.4 mm away until ``cts_repair.tcl`` fitted fences to where cells stand. The routed trial
ct4 read 3.12 and 0.49 ns at ss_100C_1v60.

The first version in the base flow (layout 10, not kept) drove up to eight branch buffers from each spine driver
over the bands, and those nets reached 0.71 ns at ss_100C_1v60: sign-off's partial run
(parasitics, slack, electrical, clocks and antennas) failed electrical on 92 clock pins and
passed the rest. The version of layout 11 groups the branches by load (at most 270 fF a net)
and puts more spine drivers at the trunk top.

Figures
-------

Measured on layout 11 with sign-off's parasitics of each corner, late derate included, over the
9,513 register and memory clock pins of ``clk``; layout 12 has the same tree, and the own check
(``make clock-tree``) read 3.101 and 0.456 ns, 1.688 and 0.274 ns, and 1.108 and 0.186 ns on it
(runs/signoff_base_7.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - layout 9
     - layout 11
   * - clock buffers (clk and pclk)
     - 3,957
     - 1,968: 4 roots, 26 spine drivers, 95 branches, 112 taps, 300 delay buffers and 1,431
       leaf and pclk buffers from the tree builder
   * - levels from the pin to a sink, clock gates counted
     - up to 21
     - 5 to 8
   * - insertion delay and skew at ss_100C_1v60 (ns)
     - 6.36, 0.75
     - 3.10, 0.46
   * - at tt_025C_1v80
     - 3.47, -
     - 1.69, 0.27
   * - at ff_n40C_1v95
     - 2.29, 0.26
     - 1.11, 0.19
   * - worst clock-pin slew at tt_025C_1v80
     - 113.5 ps (sign-off)
     - 101 ps

The farthest sink at ss_100C_1v60 is a FIFO register of group 4, behind its half-entry gate.
Its path against the specification's budget per segment (arrival at each cell's output, so each
figure includes the wire into the next cell):

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ns)
     - measured (ns)
   * - pin to the root's output
     - not budgeted
     - 0.65
   * - trunk and spine driver
     - 0.5
     - 0.71
   * - spine to the branch
     - 0.7
     - 0.59
   * - branch along the band to the gate, with one 0.51 ns delay buffer for balance
     - 0.75
     - 0.85
   * - clock gate driving its leaf buffer
     - 0.5
     - 0.34
   * - leaf buffer to the register
     - 0.35
     - 0.31
   * - total
     - 2.8, about 2.95 with the derate
     - 3.10

The root's own delay from the pin is not in the budget table, and the trunk runs 0.71 ns against
0.5 ns. The delay buffers that balance the early taps against the gates at the ends of the
longest branches make the insertion delay. The total still meets 3.2 ns.

Weaknesses: the margins are thin (0.10 ns of insertion at ss_100C_1v60), the three spine nets
closest to the limit read 0.50 to 0.51 ns of slew at 15 branch pins by the router's extraction, the
trunk has four roots in parallel where the plan has one, and each allocator entry's gate is
copied about five times in the layout, which an RTL split of the gate by field group would
avoid. The routed own check is in runs/signoff_base_7.rst.
