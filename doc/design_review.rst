Design review
=============

The plan was reviewed against the requirements by reading and calculation, in three directions:
ordinary operation, limits, errors and mode changes, and budgets. Each finding below gives its
failing case, its severity, the fix that the plan and the specification now carry, and the test or
run that covers it. Bench runs are named as in the verification document (doc/verification.rst).
Findings DR-14 to DR-19 came from a second reading of the plan by worked cases, after the first
routed pass; each was first run as a test on the design as it then stood. Findings DR-20 to
DR-24 came from the review of the plan to route the block at 42% utilization.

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
       to 846 um and the placement density lowered to 0.45 (runs/route_base_1.rst); in base
       layout 12 it fills a 996 um column at about half density and routes clean, but the own
       congestion check at placement still reads 354 to 515 tracks of overflow per region, open
       in signoff/pending (runs/route_base_3.rst, runs/outline_declared.rst)
   * - DR-11
     - A 75 um north band carries about 171 nets across the column's west edge against about 186
       horizontal tracks.
     - major
     - A north band of about 110 um.
     - congestion per band at global routing (own congestion script); the routed base outline
       needed bands of 200 um north and 170 um middle (runs/route_base_1.rst), and layout 12
       has 200 um north and 190 um middle with the head-buffer fence lowered by 60 um
       (runs/route_base_3.rst)
   * - DR-12
     - The core was sized from synthesized area, which omits taps, tree and repair (7 to 10
       points), and signoff's utilisation_pct counts the macros.
     - major
     - Utilization is all standard cells over the core less the macros, measured on the routed
       design by an own script, and the outline is set at RTL freeze.
     - own utilization script on the placed design in CI and on the routed design at sign-off;
       1.047 mm2 of routed cells, 36.9% of the base outline, and a 4.88 mm2 die declared at RTL
       freeze (runs/signoff_base_2.rst). Base layout 14 reads 30.50% (against the stated 40 to
       44%) in a 5.348 mm2 die, the smallest outline that routed without overflow after the
       four attempts at the 42% outline; the narrow outline reads 33.75% against 45 to 49%.
       Both are open in signoff/pending (runs/outline_2.rst, runs/outline_3.rst,
       runs/signoff_base_9.rst, runs/signoff_narrow_5.rst)
   * - DR-13
     - The north-west FIFO entries sit 2.84 to 3.34 ns from the clock pin with the 5% late
       derate, against 3.2 ns.
     - major
     - FIFO entries are gated in two halves of 16 flops, trunk and spine use clkbuf_16 every 0.8
       to 1 mm on a double rule, and the tree is held to a per-segment budget of about 2.75 ns.
     - own insertion and skew script on each clock tree, per corner (from the first routed pass).
       The tree builder's tree read over 3.2 ns (runs/route_base_1.rst,
       runs/signoff_base_2.rst); the planned tree (trunk, spine and branches of clkbuf_16 on a
       double rule, flow/clock_tree.tcl) reads 3.10 and 0.46 ns at ss_100C_1v60 in base layout
       12 and 3.10 and 0.47 ns in the narrow outline, with the trunk over its segment budget
       (0.71 against 0.5 ns) and the total within 3.2 ns (runs/clock_base_1.rst,
       runs/signoff_narrow_3.rst). The FIFO entries are gated in two halves of 16 flops in
       the RTL, each allocator entry has one gate for its control fields and one for its page
       fields, and the layout copies each gate for each group of its registers within 200 um
       (runs/clock_base_1.rst)
   * - DR-14
     - ``rst_n`` is low for one ``clk`` cycle, and the stretched core reset falls between two
       ``pclk`` edges. The APB side never sees it. A counter read waiting across it finds the
       core's side of its toggle cleared, takes the request as answered and returns the snapshot
       of the previous read without ``pslverr``.
     - major
     - The core holds a lost-configuration level from its reset until the APB side acknowledges
       it. The level, not the reset, cancels both handshakes, answers a waiting counter read with
       ``pslverr`` and starts the full configuration update, and ``cg_ready`` returns within
       8 ``pclk`` and 8 ``clk`` cycles of any reset.
     - bench run ``apb_reset`` (24 short pulses at phases over one ``pclk`` period, reads and
       writes across them); it returned a stale counter before the fix. The register block's own
       testbench ``apb_cdc`` holds the level's first synchronizer stage one edge late, and bench
       run ``apb_reset_first`` reads ``STATUS`` in the first cycle after an APB reset
       (runs/port_cases.rst)
   * - DR-15
     - Triggers are 2,200 crossings apart (IDs 100, 2300, 404). Group 0 loses its EOB marker of
       bunch 100, or a core reset comes between its EOB and the others'. Bunch 2300 then reads as
       older than the open bunch 100 and is discarded, and every later bunch after it.
     - critical
     - A group that stands at an opened slot with no word waiting for 2,049 to 3,072 cycles
       closes the slot as missing, before bunch IDs can become ambiguous.
     - bench runs ``lost_eob`` and ``core_reset`` (both with triggers 4,400 cycles apart);
       both lost bunch 2300 before the fix. Bench run ``silent_group`` holds a silent group to
       the timeout from each slot's opening word (runs/port_cases.rst)
   * - DR-16
     - Group 7 is enabled while bunch 50, the only open slot, has been closed by the other groups
       and is being read. If it joined the youngest open slot, its hits of bunch 50 would land
       after the header, and after the slot is freed they could open bunch 50 a second time.
     - major
     - None needed: an enabled group already starts at the next unopened slot and opens no slot
       while another enabled group has had its first word, so its words of bunch 50 are
       discarded.
     - bench run ``enable`` (both variants, frame stalled and slot freed); passed before any
       change
   * - DR-17
     - The link holds ``frame_ready`` low for 2,200 cycles while bunches of 256 hits arrive at
       two hits a cycle. Sixteen complete bunches fill the 128 pages, and the next 336 hits are
       dropped as overflow, though the ports could have held them.
     - major
     - While fewer than four pages will be free and the oldest bunch not yet freed is complete,
       no hits are granted and they wait in the FIFOs. Hits are dropped only while the oldest
       bunch is incomplete, because its own hits may wait behind the EOB that completes it.
     - bench run ``backlog`` (link stall, and output at 25%); 336 and 1,106 hits dropped before
       the fix, none after
   * - DR-18
     - Group 0 has sent 20 of its 30 hits of bunch 50 when a core reset empties the store. Its
       last 10 hits open a slot, all EOB markers follow, and the frame leaves with a matching
       count and CRC but 20 hits short. A group enabled in the middle of a bunch does the same.
     - major
     - A bunch that takes the first word of a group since a core reset or since that group's
       enable carries the header flag ``partial``.
     - bench runs ``core_reset`` and ``enable``; the reference model's frames in
       ``tests/cases``
   * - DR-19
     - A core reset cuts a frame after its third word. A receiver that reads only the stream takes
       the next header as payload, and since codes cross words and frames follow without a gap it
       has no point at which to find a frame start again. The link block's idle words look like
       data too.
     - major
     - Bits 63:62 of every word carry its type (header, payload, last word, and ``00`` left for
       the link block's idle words). Codes and CRC use the other 62 bits, and the output budget
       is counted at 62 bits a word; the reference workload still needs 19 words a frame.
     - a receiver in the testbench that watches only the port words, in every run, and the
       cut-frame phase of ``core_reset``; bench self-tests with wrong word types
   * - DR-20
     - Layout 12's spine drivers load the clock root with about 194 fF of pins and 120 fF of
       trunk wire against 270 fF a net. One clkbuf_16 there gives about 0.49 ns of transition
       and 0.6 ns of delay at ss, or a level more, with 0.10 ns of insertion margin. The segment
       budget also leaves out the 0.65 ns from the pin to the root's output, and the clock
       record's segments add up to 3.45 ns against its 3.10 ns total.
     - major
     - The tree script groups the spine drivers by load into as many parallel roots as the
       270 fF bound needs (four in the base outline). The specification's budget counts every
       stage from the pin, and the own clock check splits the farthest sink's insertion delay
       by stage, so that the segments add up to the total.
     - ``make clock-tree`` on each routed layout, with its segment lines; the clock section of
       runs/signoff_base_8.rst
   * - DR-21
     - Reading only the fields that a lane needs puts a second 32:1 read behind the lag read,
       which decides the lane swap in the same cycle, inside the one-cycle page-allocation loop.
     - major
     - Each entry forms its write page, next page, write index and fetch flag for both lanes,
       and the data read takes those 46 bits in parallel with the lag read. The entry has one
       clock gate for its control fields and one for its page fields.
     - the loop's worst slack at ss_100C_1v60 on the placed 42% outline, +1.119 ns before and
       +1.348 ns after (``make loop-timing``, runs/rtl_table_split.rst); the bench, mutants and
       equivalence on the new RTL
   * - DR-22
     - Attempts measured against layouts at 28.97% and 35.9% utilization would measure the
       outline, which alone moved overflow by tens of thousands of tracks between them.
     - major
     - A baseline of the unchanged design in the 42% outline, judged after detailed placement
       and repair by the congestion check's global route, and each attempt placed in the same
       outline against it.
     - the baseline b42 and its class table (runs/congestion_cause.rst); each attempt's record
       and the combined ladder (runs/outline_2.rst)
   * - DR-23
     - ``addr1[1:0]`` sit on a memory's north edge, ``addr1[8:7]`` on its south edge and
       ``addr1[6:2]`` on its east edge, so the read address reaches both bands and the side gap
       in every orientation.
     - minor
     - The read address was given a copy of its register for each stack of two memories,
       fenced at its pins. That cut its repair cells by more than half but nearly doubled the
       overflow of the 42% outline, so the layout keeps one register, and the class table
       counts the address in each region.
     - read_address in the class tables (1,485 of 165,039 crossings of overflowing edges in
       the baseline, runs/congestion_cause.rst); runs/memory_buses_1.rst
   * - DR-24
     - If the narrow die goal were the new base less the strip, the ECO, which cuts exactly the
       strip, could never fail it, and with today's base it would read 5.179 mm2 against the
       4.567 mm2 stated.
     - major
     - The narrow goal is the smaller of 4.567 mm2 (the declared outline less the strip) and
       the base die less the strip.
     - the die goal of the narrow sign-off configuration (``signoff/evb_narrow.toml``), 4,567,018
       um2; the narrow full sign-offs on base layouts 13 and 14 read it failed, open in
       signoff/pending (5.179 and 5.047 mm2, runs/signoff_narrow_4.rst,
       runs/signoff_narrow_5.rst)
