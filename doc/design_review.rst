Design review
=============

The plan was reviewed against the requirements by reading and calculation, in three directions:
ordinary operation, limits, errors and mode changes, and budgets. Each finding below gives its
failing case, its severity, the fix that the plan and the specification now carry, and the test
or run that covers it. Bench runs are named as in the verification document (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Only page 37 is free. Lane 0 carries a hit of bunch A at its chain end, lane 1 the first hit
       of bunch B. Both free-page searches return 37, both chains take it and it is freed twice.
     - critical
     - When both searches return the same page, only lane 0 takes it and lane 1's hit is dropped
       as overflow and flagged.
     - bench run ``one_page``; the allocator pipeline model
   * - DR-2
     - Groups 0 and 1 stream bunches A and B. The round robin always gives A lane 0, so each page
       holds 16 hits and the store only 2,048.
     - major
     - The lane follows the bunch. A single hit goes to its bunch's lagging half, and two granted
       hits swap lanes when that puts each on its lagging half.
     - bench run ``capacity``; the allocator pipeline model
   * - DR-3
     - The core is reset while group 0 is in bunch 5 and group 1 has closed it. Afterwards every
       slot pairs bunch n of one group with n+1 of the other. A lost EOB or an enable does the same.
     - critical
     - Every word's bunch ID is compared with its slot's. An older word is discarded, and a newer
       one closes the slot for its group as missing and moves the group on.
     - bench runs ``core_reset``, ``lost_eob`` and ``enable``; the message model with a lost EOB
   * - DR-4
     - Group 7 is masked and the truncation limit written. A core reset alone returns the core's
       copy and toggle detector to reset, no update follows, and the core waits for group 7.
     - major
     - The core copy resets to the defaults, the APB side drops the handshake during the core
       reset and resends the whole configuration after it, and ``cg_ready`` stays low until it
       arrives.
     - bench run ``core_reset`` (writes before and during the reset, then traffic with group 7
       masked)
   * - DR-5
     - Group 3 is the last group of slot r. It pops hit h and is disabled in the next cycle. Slot r
       completes without h, and h opens a page that is never read or freed.
     - major
     - The disable travels the group's token path behind the hits that it has already popped.
     - bench run ``enable`` (disable one cycle after a hit); page count checked idle by the
       counters
   * - DR-6
     - Bunches of eight hits from eight groups code at about 22 bits each with a header and a
       trailer, so the output drains 1.33 hits a cycle against 2 arriving.
     - major
     - Each hit is coded against the previous hit of its own group, codes cross word boundaries,
       the CRC goes into the last payload word when it fits, and the output is budgeted in bits.
     - bench run ``workload`` (figures ``hits_per_cycle`` and ``words_per_cycle``)
   * - DR-7
     - Hits of groups 2 and 5 at row 100, column 10 and time over threshold 6 are stored alike,
       because the group is known only from the port.
     - major
     - The stored word holds the group, row, column and time over threshold, the low bunch ID bits
       and a parity bit.
     - bench run ``equal_address``
   * - DR-8
     - Slot 0 is freed and slot 1 is being read. A group moves to slot 33 (ring entry 1) and its
       first hit overwrites the entry in use.
     - major
     - The window counts from the oldest slot not yet freed.
     - bench run ``backlog`` (32 bunches in flight with ``frame_ready`` low)
   * - DR-9
     - If the EOB token waited for the macro write, the latency would be 10 of 11 cycles.
     - minor
     - The token waits for the count only, and read after write follows from the pipeline depths.
     - bench run ``latency`` (figure ``latency_cycles``); an assertion in the SRAM wrapper
   * - DR-10
     - The allocator, tables, hit queue and compressor (0.20 to 0.23 mm2) in a 300 x 893 um column
       start at 75 to 86% density.
     - critical
     - The cluster takes the bands beside the column, at most about 60% density in any region.
     - placement density per region (own density script), congestion map; at routing the
       cluster measured about 0.7 mm2 and spilled into the bands until the column was widened
       to 846 um and the placement density lowered to 0.45 (runs/route_base_1.rst)
   * - DR-11
     - A 75 um north band carries about 171 nets across the column's west edge against about 186
       horizontal tracks.
     - major
     - A north band of about 110 um.
     - congestion per band at global routing (own congestion script); the routed base outline
       needed bands of 200 um north and 170 um middle (runs/route_base_1.rst)
   * - DR-12
     - The core was sized from synthesized area, which omits taps, tree and repair (7 to 10
       points), and signoff's utilisation_pct counts the macros.
     - major
     - Utilization is all standard cells over the core less the macros, measured on the routed
       design by an own script, and the outline is set at RTL freeze.
     - own utilization script on the placed design in CI and on the routed design at sign-off;
       1.047 mm2 of routed cells, 36.9% of the base outline, and a 4.88 mm2 die declared at RTL
       freeze (runs/signoff_base_2.rst)
   * - DR-13
     - The north-west FIFO entries sit 2.84 to 3.34 ns from the clock pin with the 5% late
       derate, against 3.2 ns.
     - major
     - FIFO entries are gated in two halves of 16 flops, trunk and spine use clkbuf_16 every 0.8
       to 1 mm on a double rule, and the tree is held to a per-segment budget of about 2.75 ns.
     - own insertion and skew script on each clock tree, per corner (from the first routed pass);
       open, since the planned trunk and spine are not built and the tree builder's tree reads
       over 3.2 ns (runs/route_base_1.rst, runs/signoff_base_2.rst)
