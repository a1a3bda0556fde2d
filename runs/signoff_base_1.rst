Base outline, first full sign-off run
=====================================

The routed base layout of runs/route_base_1.rst (flow of commit 0445e94, RTL of 251aa70) was
taken through every check of sign-off in both modes and at every corner, with the
configuration of commit 60d95ff::

  signoff run signoff/evb.toml --out build/signoff/full

The run took 69 minutes. Detailed routing had ended with no violations, and the layout is
3,920 x 1,334 um with 0.88 mm2 of standard cells by sign-off's count (0.93 mm2 with taps by
the own utilization script). The verdict was SIGNOFF FAIL, with 20 checks
passed (lock, design, size, bench, structure, coverage, crossings, antenna, grid, mutants,
macros, equiv, placement, gatesim, corners, constrained, sdc, routing, rtl, goals).

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - what it read
     - cause
     - mended in
   * - slack, recovery/shift
     - -1.39 ns, rst_n to 1,401 reset pins at ss_100C_1v60
     - in shift mode the reset bypass times rst_n to every register within the 12.5 ns
       crossing bound
     - shift mode holds both resets released (efaa85c)
   * - slack, setup/func
     - -0.79 ns, 276 endpoints, allocator fetch to table entry at ss_100C_1v60
     - the flow's timer read +1.95 ns after the tree; sign-off extracts at maximum RC and
       sees 0.6 ns of skew on this path
     - repairs aim at sign-off and run again on the routed wires (14c100d)
   * - slack, hold
     - -0.32 ns, scan_in to the first SCD of a chain, in both modes
     - the flow had taken scan_in out of repair
     - efaa85c
   * - clocks
     - 157 ps clock slew at tt_025C_1v80 on 13 register pins, against 150 ps
     - leaf nets lengthened by routing
     - the routed tree is evened out with a slew aim (14c100d)
   * - electrical
     - 373 pins over the 0.5 ns slew limit at ss; five ports without a buffer
     - repairs without margin against maximum RC; remapped logic took out port buffers
     - 20% slew and capacitance margin; port buffers kept (efaa85c)
   * - parasitics
     - 24 of 98,449 nets with partial parasitics
     - not traced in this run; the next layout reads clean in a partial run
     - open until the next full run
   * - power, ir
     - no result: the parasitics did not fit the layout
     - the scan output gates were named with brackets
     - efaa85c
   * - drc, lvs
     - gds/wires: the metal fill of the database was missing from the GDS
     - the flow's GDS writer leaves the DEF's fill out
     - the GDS finish step writes it (efaa85c)
   * - exceptions
     - two set_max_delay lines of the shift SDC without a reason
     - the SDC was edited while the run read it, so the line numbers it checked had moved
     - none needed
   * - record
     - runs/signoff.csv had no row
     - first run
     - the next full run records it

The KLayout deck itself found no violation in the GDS ("density was not checked"), LVS passed
all its other items with the memories as black boxes, and the antenna, grid and routing checks
passed on the routed database. Excerpt of the slack check::

  FAIL  slack        37 of 45 items passed, 592 s
        fail setup/func/ss_100C_1v60: -0.7863 ns (at least 0), u_alloc.fetch_page[1][1]$_DFF_P_/Q
        to u_alloc.g_entry[0].successor[13]$_DFFE_PP_/D; 276 of 19660 endpoints miss, by 57.71 ns in all
        fail recovery/shift/ss_100C_1v60: -1.3911 ns (at least 0), rst_n to
        u_join.done[4]$_DFFE_PP0P_/RESET_B; 1401 of 2720 endpoints miss, by 901.7 ns in all

Own checks on the same layout
-----------------------------

``make scan-sim`` shifted all eight chains of the routed netlist clean (7 x 1,346 flops on clk,
161 on pclk) and ``make reset-sim`` found every control output 0 in reset and known after it.
``scripts/clock_tree.tcl`` on the flow's own extraction read 5.46 ns of insertion delay and
0.85 ns of skew for clk at ss_100C_1v60, farthest at ``u_alloc.g_entry[10].fill[1]``, nearest at
``u_apb_regs.missing_eob[20]``, and so failed against 3.2 ns and 0.6 ns. Its figures on
sign-off's own parasitics per corner are in the second run's record.
