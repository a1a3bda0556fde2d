Specification
=============

merseburg-evb is the event builder of a hybrid pixel tracker readout chip. It sits in the
periphery below the end-of-column logic of the pixel matrix, beside the link block. It takes hit
words from the eight column groups, stores them in SRAM pages by bunch, and sends each bunch to
the link block as one frame of 64-bit words once every enabled column group has closed it. It is
built in sky130 (sky130_fd_sc_hd) at 80 MHz, twice the bunch-crossing rate, with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros and 59,788 standard cells at a FIFO depth of 4, as one
flat level named ``evb``.

What you see at the ports and registers is stated in the interface document (doc/interface.rst).
This document gives the structure behind it, its sizes and margins, the floorplan and the clocks.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - job
     - state
   * - ``evb_ingress`` (8)
     - valid/ready port and input FIFO of ``FIFO_DEPTH`` words, of which up to two wait in a
       head buffer beside the arbiter and are returned as credits
     - FIFO entries, clock gated in halves of 16 flops
   * - ``evb_arbiter``
     - head buffers, bunch-ID compare, 8:2 round robin over heads that hold hits, two lane buses,
       timeout of idle groups, missing and partial flags
     - head buffers, slot IDs, rotate pointer, idle counters, slot ages, flag tables
   * - ``evb_alloc``
     - bunch table, page link table, free-page map, lane choice, two writes a cycle, truncation
     - 32 entries, 128 x 7 link flops, 128 map flops; each entry's control and page fields clock
       gated apart
   * - ``evb_join``
     - per-group slot pointers, bunch-ID alignment, EOB tokens, completion in slot order
     - 8 pointers, slot IDs
   * - ``evb_page_ram`` (8)
     - wrapper of one macro, port 0 writes, port 1 reads, read-data capture
     - macro, capture flops
   * - ``evb_sequencer``
     - walks the oldest complete bunch, reads eight words a beat, frees pages and slots, cuts the
       hits into transfers of four
     - beat queue
   * - ``evb_compressor``
     - near/far coding, packing of up to four hits a cycle into 62-bit words, header, CRC-16,
       word type
     - packing register, output register
   * - ``evb_apb_regs``
     - APB slave on ``pclk``, configuration copy, counters and their snapshots
     - registers, counters
   * - ``evb_bunch_counter``
     - 12-bit bunch-crossing count, one step every two cycles, cleared by ``bcr``
     - 13 flops

The wrappers ``evb_clock_gate`` (sky130_fd_sc_hd__sdlclkp), ``evb_sync`` (two flops) and
``evb_reset_sync`` hold every clock gate and synchronizer, so that scan, timing exceptions and the
crossing check find them by module.

Size
----

At ``FIFO_DEPTH`` = 4 the synthesized netlist holds 59,788 standard cells with 558,195 um2, besides
the eight macros (2.276 mm2). Of these cells 10,461 are flops and 112 are clock gates, 64 in the
allocator and six in each FIFO. A register or clock gate belongs to the unit in its instance name.
A cell without a name of its own belongs to the unit whose registers its output cone reaches first,
so a FIFO's read multiplexer counts with the arbiter's head buffers that it feeds, and the output
register at the west edge is counted apart from the compressor.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - share of area
   * - ``evb_alloc``
     - 27,941
     - 3,953
     - 242,192
     - 43.4%
   * - ``evb_arbiter``
     - 10,454
     - 1,767
     - 94,129
     - 16.9%
   * - ``evb_sequencer``
     - 11,937
     - 1,962
     - 112,907
     - 20.2%
   * - ``evb_compressor`` without the output register
     - 5,128
     - 622
     - 46,199
     - 8.3%
   * - ``evb_ingress`` (8), 141 to 146 cells each
     - 1,149
     - 848
     - 20,243
     - 3.6%
   * - ``evb_apb_regs``
     - 1,449
     - 518
     - 18,726
     - 3.4%
   * - ``evb_join``
     - 1,140
     - 452
     - 15,017
     - 2.7%
   * - ``evb_page_ram`` (8), capture flops and memory controls
     - 274
     - 256
     - 5,192
     - 0.9%
   * - output register
     - 238
     - 65
     - 2,818
     - 0.5%
   * - ``evb_bunch_counter``
     - 51
     - 13
     - 522
     - 0.09%
   * - ``evb_reset_sync`` (2), the ``hold_hits`` register with its logic, scan output ties
     - 27
     - 5
     - 250
     - 0.04%
   * - total
     - 59,788
     - 10,461
     - 558,195
     - 100%

The layout flow adds scan twins, buffers, the clock tree and taps to these cells, so the routed
cell area is larger than this figure (runs/area_base_9.rst accounts for it). The plan of about
35,000 cells was an estimate. The sign-off ceiling on synthesized cells is 70,000.

Page store
----------

A page is the address ``{page[6:0], beat[1:0]}`` in all eight macros, 32 words. Each macro has one
write port, so the two write lanes are split by macro: lane 0 writes the even macros and lane 1
the odd ones, and two writes in one cycle never collide. Lane k owns 16 words of every page, and
its slot j (0 to 15) lies in macro 2(j mod 4)+k at beat j/4. The 128 pages hold 4,096 hits, 512
words in each macro.

A bunch entry holds, for each lane, its tail page and fill (0 to 16), and for the bunch its head
page, the last page of its chain, the hit count, the bunch ID, the flags and which half lags.
Each entry also forms, for each lane, the page and word that its next hit would be written to,
the next page of its chain and whether a move there needs a link fetch. The allocator reads
these 46 bits for each request, not the 59 bits of raw page fields, and the hit count, margin and
flags (the control fields) and the page fields of an entry have a clock gate each. A
lane whose half of its tail page is full moves to the next page of the chain, or at the end of the
chain takes a free page, links it and makes it the last. Two lanes of one bunch that both need a
page at the chain end share one page. Lanes of different bunches that both allocate take the lowest
and the highest free page of the map, so one priority search from each side serves both. When both
searches find the same page, lane 0 takes it and lane 1's hit is dropped as overflow.

The lane of a hit follows its bunch. A single hit goes to its bunch's lagging half, and two granted
hits swap lanes when that puts each on its bunch's lagging half. When both bunches lag on the same
lane, the bunch that lags further takes it, and lane 0's bunch on a tie. A single lag bit is not
enough for this, because a bunch that always meets another lagging on its own lane drifts apart
without bound, so each entry keeps the margin between its halves. The halves of a bunch then differ
by at most two words, so a bunch of n hits occupies ceil((n + 2) / 32) pages at most. The last page
of a bunch can hold a single word, so a bunch that holds p pages can hold as few as 32 (p - 1) hits
(one word of one half on its last page). With 32 bunches in flight the store therefore holds at
least 128 x 32 - 32 x 32 = 3,072 hits before the first overflow.

The allocator keeps the count of free pages beside the map, up by the page that the sequencer
returns and down by the pages taken in each cycle. Hits wait while fewer than four pages are free
and the oldest slot not yet freed is complete, which shows as the join's completion pointer
(``done_slot``) differing from the sequencer's free pointer (``free_pointer``). The top registers
this condition as ``hold_hits``, and the arbiter masks its hit requests with it, so the grant path
gains one AND gate behind a flop. The reserve follows from the pipeline. The flag that masks the
grants of cycle n is formed from the count left after the allocator's decision in cycle n-1, and
those grants take their pages in the decision of cycle n+1. The decision of cycle n lies between
and may take two pages, one for each lane when the lanes carry different bunches, and the
decision of cycle n+1 needs two, so four pages are kept back and no granted hit finds none. The
compares with 4, 5 and 6 are formed from the count ahead of the decision, which only selects one
of them, so the flag lies one multiplexer behind the pages taken.

While hits wait, up to four pages stay free and the last pages of the bunches in flight are partly
used, so the store holds fewer hits than at an overflow. The link stall of the backlog run waits
with 4,032 hits stored. The capacity before the first overflow does not change, because an
overflow needs an incomplete oldest bunch, and no hit waits then.

Waiting cannot deadlock. The sequencer reads and frees a complete oldest slot without any further
word from the groups, once the link takes its frame, and the slot after it is either complete as
well or releases the hits. Hits must not wait behind an incomplete oldest slot, though. Words of
the oldest bunch never stand behind hits of a newer bunch, because every group sends its bunches
in order, but a group that has not closed the oldest bunch may hold hits of that bunch ahead of
its EOB marker. Once that bunch fills the store, it can complete only if those hits are dropped.

The stored word keeps the group, row, column and time over threshold (22 bits), the low 8 bits of
the bunch ID and an even parity bit. The sequencer compares both on readout and counts mismatches
in ``CHECK_ERRORS``; the hit is still sent.

Slots and join
--------------

Bunches occupy a ring of 32 slots in arrival order. Each group keeps a pointer to the slot of its
next word and advances it when it pops an EOB marker, or when a word of a newer bunch closes its
slot as missing. A group may enter a slot only while it is less than 32 slots ahead of the oldest
slot not yet freed, counted from the freed slot and not from the oldest unread one, because the
sequencer still walks the entry of the slot it reads.

A group that stands at an opened slot with an empty head buffer closes it as missing, as a newer
word would, once three steps of a free-running prescaler of 1,024 cycles have passed both since
its last word and since the slot was opened. The FIFO sends a word to an empty head buffer in the
next cycle, so an empty buffer means an empty FIFO within the prescaler's resolution. Each group
has a 2-bit count of steps, cleared while it holds a word or stands at a slot not yet opened, and
each slot a 2-bit age, cleared by its table write. A group that closes a slot by the timeout keeps
its count, so a silent group closes every later slot as soon as that slot's age allows, at most
3,072 cycles after its opening word, and not 3,072 cycles after the slot before it. The age of a
group's slot is read a cycle ahead into two flops per group, and a group waits one cycle after
each move, so the close is formed from flops alone (enable copy, open flag, head valid, prescaler
step, count and age copy) and enters the position update beside the compare of a word without
lengthening it. The ``MISSING_EOB`` increments are summed from the registered missing marks, a
cycle later. The window of 2,049 to 3,072 cycles keeps the close clear of gaps inside a bunch and
ahead of the next trigger when bunch IDs lie more than half the range apart (4,098 cycles at the
least). The timeout adds 115 flops.

Beside the missing masks the arbiter keeps a partial bit for each slot. It is cleared when the
slot opens, and set a cycle after a group in its joining state (after a core reset or its enable)
lands a word there: a hit of the slot's bunch, a closing EOB marker, or the word that opens the
slot. The bit is read with the missing mask into the header. The table takes 32 flops, the
registered landings 8, and each of the sequencer's four header places one more.

A popped EOB marker becomes a token that reaches the join only after every hit that its group
popped before it has been counted in the bunch entry. A disable takes the same path, so a bunch
never completes ahead of hits that were already taken from the disabled group. A slot is complete
when the pointer of every enabled group has passed it. This is the matching-counter join of
"Design Principle of Massively Parallel Distributed-Memory Multiprocessor Architecture" (Amamiya
and Kawano, section 4.1, the Activation Controller), counted per group, so a masked group leaves
the join at once.

Readout
-------

The sequencer takes the oldest complete slot, sends its header built from the entry alone, and
then reads the chain one beat at a time, all eight macros at ``{page, beat}`` on port 1, up to
eight hits a beat and four beats a page. Read data appears after the falling edge, so each macro's
``dout1`` is captured by flops beside it on the next rising edge and moves on in the following
cycle. A page is freed at the edge after its last beat is issued, and the slot at the edge after
the issue of its last page's last beat.
The next complete bunch is read ahead into the beat queue while the current frame drains.

The queue holds eight beats, each with its two halves packed into up to eight hits, and the
stream to the compressor cuts them into transfers of four hits, reaching into the next beat where
a beat's rest is shorter. Every beat but a frame's last holds four hits or more, because a half
runs short only on its own last beat, so a transfer never needs a third beat. Every transfer but
a frame's last therefore codes to at least 64 bits (four near codes), and the packer emits a word
in every cycle while a frame drains, however few hits a beat holds.

The first read of a bunch reaches the macros after its last write. A write reaches the macro pins
two edges after the allocator decides it, and a read at least three edges after the join sees the
slot complete, so read after write follows from the pipeline depths.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - direction
     - rate
     - what sets it
   * - in
     - 2 hits a cycle
     - two write lanes, no bank conflict, allocation within the cycle
   * - store to compressor
     - up to 8 hits a beat read, 4 hits a cycle coded
     - eight macros, four coders
   * - out
     - 1 word (62 data bits and 2 type bits) a cycle
     - link block, four serializers of 1.28 Gb/s with 16 bits each

The output budget is in bits. The 64 bits of a word fill the four serializers, so the link block
has no room for framing of its own, and the block spends two bits of every word on its type. At
62 data bits a cycle, two hits a cycle are drained only while a hit costs at most 31 bits of
frame, header and CRC included. A near code is 16 bits, so four coders fill a word every cycle.
The reference workload (64 hits a bunch, eight from each group, each group's hits inside an 8 by
8 pixel box) codes to 1,080 bits, 1 + ceil(1,096 / 62) = 19 words a frame, 18.4 data
bits a hit. A bunch of eight hits, one from each group, codes to 184 bits in 5 words, 38.75 data
bits a hit, which the output sustains at 1.6 hits a cycle.

The packer counts the two type bits of the word it fills together with the pending code bits.
The count then starts at 2, a word is full at 64, and the emit decision stays a test of bit 6 of
the count. Only the count after a word, which is the count less 62, and the stall flag of the
coding stage that is taken from it need a subtraction, and both end in registers.

Latency
-------

.. list-table:: Last EOB marker at the pins to the header at the pins, no contention
   :header-rows: 1

   * - step
     - cycles
   * - port to FIFO entry
     - 1
   * - FIFO to the head buffer beside the arbiter
     - 1
   * - EOB pop to token
     - 1
   * - token wire to the join
     - 1
   * - join to sequencer
     - 1
   * - header
     - 1
   * - sequencer output register
     - 1
   * - coding
     - 1
   * - packing and CRC
     - 2
   * - output register at the west edge
     - 1
   * - total
     - 11 of 11

The head buffer, the sequencer output register and the coding register were added to close timing
after placement, so the budget has no spare cycle left. The latency run of the bench measures 9
cycles against it. Every register added on this path is
entered in this table.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty setup, hold
   * - ``clk``
     - south
     - 12.5 ns in ``func``, 40 ns in ``shift``
     - 0.375 ns, 0.05 ns
   * - ``pclk``
     - east
     - 50 ns in ``func``, 40 ns in ``shift``, asynchronous to ``clk``
     - 0.375 ns, 0.05 ns

Configuration crosses from ``pclk`` to ``clk`` by a toggle handshake with held data. Counter reads
cross back by request and acknowledge with a held snapshot. Every crossing has a ``set_max_delay``
of at most 12.5 ns with its hold check cut.

The core reset reaches ``pclk`` as a level, ``cfg_lost``, that every core reset sets and that the
core clears only after the APB side's acknowledge has crossed back. The APB side drops the
acknowledge when it sees the level fall. A pulse on ``rst_n`` far shorter than a ``pclk`` period
is therefore still seen on the APB side. While the level is set, the core ignores both toggle
handshakes, because a toggle left from before the reset would load stale held data or answer a
read with an old snapshot. The APB side clears both requests, answers a waiting counter read
with ``pslverr``, and raises its acknowledge one cycle after the requests read 0, so that the core
leaves the lost state with both toggles at rest. Once the level has fallen, the APB side sends
the whole configuration. A new counter read waits until its acknowledge agrees with the cleared
request. The level and its acknowledge each cross through an ``evb_sync``, six flops in all.

Each synchronizer is cleared by the reset of its own side, except the five on the APB side that
carry the core's state: the lost level, both acknowledges, the loaded flag and the snapshot. These
have no reset and follow the core through an APB reset, and the two request toggles keep their
values through it and are cleared only by the lost level. In the first cycle after an APB reset
the APB side therefore reads the core as it is, and its requests agree with the acknowledges on
their way back. On the core side the two acknowledges are not cleared by the core reset but
together with the lost level, once the APB side has acknowledged it. A core reset thus changes
no crossing but the lost level, and the APB side cannot take a cleared acknowledge for an answer
before it sees the level, in whatever order the synchronizers resolve.

.. list-table:: ``rst_n`` rising to ``cg_ready`` at 1, worst case
   :header-rows: 1

   * - step
     - cycles
   * - level synchronized to ``pclk`` and acknowledged, one cycle more to clear a request
     - 4 ``pclk``
   * - acknowledge synchronized to ``clk`` and level cleared
     - 3 ``clk``
   * - fall synchronized to ``pclk``, update started and its request toggled
     - 4 ``pclk``
   * - request synchronized, copy loaded and ``cg_ready`` registered
     - 4 ``clk``
   * - total
     - 8 ``pclk`` and 7 ``clk``

The first step runs from the start of the reset, so after a short pulse it may still be going on
when ``rst_n`` rises. After a longer reset the acknowledge is already up, and the level falls
5 ``clk`` cycles after ``rst_n`` rises (two edges of the reset synchronizer and three of the clear),
inside the first two steps. The bound of 8 ``pclk`` and 8 ``clk`` cycles in the Interface document
(section Resets) keeps one ``clk`` cycle in hand. Each synchronizer is counted at two edges, so a
stage that resolves late from metastability adds a cycle.

Timing is closed at ss_100C_1v60 with 5% on-chip variation, early and late, and hold also at
ff_n40C_1v95. The SRAM macros have a typical view only, so they carry 10% derate and every figure
through them is an estimate.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1, both clocks at 25 MHz). Scan is full, with eight chains, each within one clock
domain, and no chain ends on a synchronizer's first stage. ``test_mode`` bypasses the reset
synchronizers. Every clock gate is a sky130_fd_sc_hd__sdlclkp with SCE on ``scan_en``, so all are
open in shift.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - side
     - budget
   * - column groups
     - ``cg_valid``, ``cg_data``, ``cg_ready``
     - north, group 0 west
     - 4.4 ns in and out
   * - link block
     - ``frame_data``, ``frame_valid``, ``frame_ready``
     - west
     - 5.0 ns out and in
   * - chip control
     - ``clk``, ``rst_n``, ``bcr``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - ``bcr`` 6.2 ns, scan 10 ns in ``shift``
   * - APB
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - east
     - 20 ns of 50 ns

Budgets count from the mean clock arrival at this block's registers, because the neighbours are
balanced to the same insertion delay. Input minimum delays are 0. Each input is driven by
sky130_fd_sc_hd__buf_4 and each output loads 20 fF.

Outline and utilization
-----------------------

Utilization is the area of all standard cells (taps, tree and repair buffers included, fill and
decap left out) over the core less the macros, measured on the routed design by the project's own
script (``make utilization-routed``). The sign-off figure utilisation_pct counts the macros as well.
The routed utilization must lie between 40% and 44% in the base outline and between 45% and 49%
in the narrow one.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area, 8 x 683.1 x 416.54 um
     - 2.276 mm2
   * - synthesized cell area, FIFO depth 4
     - 0.519 mm2
   * - routed cell area of the first full pass
     - 1.047 mm2
   * - core at 42%, 2.276 + 1.047 / 0.42
     - 4.77 mm2, 3.78 x 1.26 mm at 3:1
   * - die declared at RTL freeze, with the core's margins
     - at most 4.877 mm2
   * - strip, a tenth of the core less the macros
     - about 0.25 mm2, 199 um at 1.26 mm
   * - utilization after the strip, 42 / 0.9
     - 46.7%

The first routed pass measured the cell area, and the outline above was declared from it at RTL
freeze. No floorplan inside it routes (runs/outline_declared.rst), and none of a ladder from the
42% outline (4.52 mm2 of die) to 5.276 mm2 routes without overflow after the attempts of
runs/outline_2.rst (runs/outline_3.rst), so the base outline is the smallest rung that did,
4,045.30 x 1,321.92 um (5.348 mm2), with the core of 4,025.06 x 1,300.16 um that
doc/floorplan.rst derives, and its routed utilization falls short of the band. Both stay open.

Floorplan
---------

The macros stand in two rows of four, because eight in one row would need 5.5 mm. The north row
holds the even macros (lane 0) in R0 and the south row the odd ones (lane 1) in MX, so that both
rows face their write pins (``din0``) to the middle band where the write lanes run, and their read
pins (``dout1``) to the outer bands where the capture flops stand. Each row splits into two pairs
around a center column about 290 um wide, and the two macros of a pair are mirrored (MY) so that
they share one gap for their address pins. Every orientation keeps met4 vertical, since the macros'
supply rings are met4 verticals that the met5 straps cross.

The allocator, join, sequencer and compressor form one cluster around the center column, where
the north bus from the FIFOs meets the write bus to the macros and the read data. The cluster also
takes the bands beside the column, so that no region of it exceeds about 60% density. The eight
FIFOs stand in the north band under their pins. The output register sits at the west edge and the
APB block at the east edge. The plan gave the bands about 110 um north, 80 um in the middle and
60 um south, from about 171 nets of lane buses, north-row read data and FIFO wiring across the
column's west edge against about 186 tracks of a 75 um band. The cluster's own wiring needs far
more. Its wires must not cross a memory row, where the router has no free track, so the rows
stand near the north and south core edges and the middle band joins the column into one cross:
the base outline has bands of 117, 322 and 29 um around a column of 930 um (doc/floorplan.rst,
runs/topology_1.rst, runs/outline_2.rst, runs/outline_3.rst).

No macro and no timing-critical logic lies within 150 um of the east edge, and the north, west and
south pins lie inside the narrow outline from the start, so that the strip can be given up without
moving them.

Power grid
----------

Cells use the met1 rails. Straps run on met4 (vertical, between the macros) and met5 (horizontal,
over everything), and the met5 straps join each macro's met4 ring. The grid is fed at the met5
strap ends on the west and east edges. Static drop must stay within 3% of the supply on each rail,
with 4 mW for each macro. Nearly all of the drop lies along the met5 straps from the die edges to
the middle of the block, so their pitch (27.2 um) is set by the budget. The met4 straps carry each
rail's current over at most half their pitch to a met5 strap, which at 108.56 um costs under
0.1 mV, so their pitch is four times the met5 pitch and leaves met2 to met4 their tracks
(runs/grid_1.rst).

Clock tree
----------

The clock enters at the middle of the south edge. Root buffers at the pin
drive the trunk up the center column to the middle band, where the spine
drivers stand. Each net of the trunk, spine and branches carries at most about
270 fF, which keeps its slew under 0.5 ns at the slow corner, so the pin has
several roots in parallel (four in the base outline). Each spine driver feeds a group of branch buffers. At each pair
gap, branches run up the gap into the north band, down the gap into the south
band, and west and east along the middle band. The channel west of the west
pair and the east keep-out are reached along the bands from the nearest pair
gap, and in the center column the branches stand among their taps. Every
branch ends in taps and clock gates, and the tree builder makes the leaves
under each tap and each gate. Trunk, spine, branches and taps use
sky130_fd_sc_hd__clkbuf_16, and no wire runs more than 1 mm between two of
them. Where a pair gap lies farther than 1 mm from the trunk top, as in the
4,025 um core, its branch buffers stand 1 mm from the trunk top and run the
rest of the way in their own wires. Trunk, spine and branch nets are routed on
a rule of double width and double spacing on met3 and met4. On met5 the rule
would give 3.2 um wires between the supply straps, and on met1 and met2 it
would crowd the cell pins.

Insertion delay is at most 3.2 ns and skew at most 0.6 ns to every flop and
macro clock pin at every corner, late derate included. The farthest sinks are
the FIFO entries of the groups farthest from the column, so the tree is
budgeted per stage at the slow corner, from the pin on. Each segment runs from
one clock cell's output to the next one's, wire included, so the segments add
up to the insertion delay, and the own clock check prints them for the
farthest sink.

.. list-table::
   :header-rows: 1

   * - segment
     - ns
   * - pin to the roots' outputs, four clkbuf_16 in parallel, each net at most 270 fF
     - 0.65
   * - trunk up the column, about 0.6 mm, to a spine driver at the middle band
     - 0.65
   * - spine driver along the middle band to a branch buffer, up to 1.0 mm
     - 0.65
   * - branch up or down a pair gap and along a band to a clock gate or tap, up to
       0.8 mm, the gate's delay included
     - 0.55
   * - clock gate or tap to its leaf buffer
     - 0.40
   * - leaf buffer to the register
     - 0.30
   * - total, 5% late derate included
     - 3.20

The budget holds no margin of its own, so the balance delays (below) must not
lie on the farthest sink's path. In base layout 16 that path reads 0.62, 0.67,
0.62 and 0.48 ns to the clock gate of a FIFO entry of group 5 and 0.66 ns
through its two leaf levels, 3.03 ns in all, with the trunk 0.02 ns over its
share and the total within it (runs/signoff_base_11.rst; layout 15 read
3.11 ns).

A tap serves at most 96 sinks within 200 um (width plus height), so that it
drives at most four leaf clusters, and leaf clusters hold at most 24 sinks
within 80 um. With a fifth cluster the tree builder puts two more buffer levels
between the tap and its leaves, which costs about 0.3 ns. A clkbuf_16 reaches the 150 ps
clock slew at the typical corner with about 130 fF, and 24 clock pins of about
2 fF with some 300 um of leaf wire load it with about 100 fF, which leaves a
quarter of the slew for the routed wires.

A clock gate stands at tap level, fed by a branch, and drives one leaf level.
A sky130_fd_sc_hd__sdlclkp_4 reaches 150 ps at the typical corner with about
47 fF, and a FIFO half entry of 16 flops loads it with 60 to 80 fF, so the
gate cannot drive its flops directly. An allocator entry has one gate for its
control fields (hit count, margin and flags) and one for its page fields (chain
pointers, tails and fills), and the registers of either can still spread over
the column. The layout therefore copies a gate for each group of its registers
within 200 um (at least 4 registers a group), and each copy stands among its
group. Registers that lie 200 um or more from the rest along the group's longer
side form a group of their own however few they are. A group that straddles
such a gap, or one of 8 to 15 registers spread over more than 200 um, needs a
leaf tree of two to four levels under its gate.
With one gate an entry, base layout 12 held about 160 copies.

Gated branches are balanced against free ones, and the memory clock pins
against the flops, after the leaves are built. Delay buffers
(sky130_fd_sc_hd__clkbuf_2, about 0.3 ns each at the slow corner) are placed
in front of each tap or gate whose sinks the clock reaches early, until the
mean arrival under it meets the arrival that nine in ten taps and gates reach.
The latest tenth, mostly FIFO gates and allocator copies at the ends of the
longest branches, set the insertion delay.

Protocol models
---------------

Page ownership and bunch order are checked with two Murphi models before the allocator's RTL. The
models, what they cover and what they leave out are described in doc/model.rst. They fixed these
rules, which the RTL follows:

- Each group has a word pointer at its FIFO head and a join pointer moved by its tokens.
- A word is compared with its slot by d = (word ID - slot ID) mod 4096: 0 is the same bunch,
  1 to 2047 newer, 2048 to 4095 older. A newer word closes the slot for its group without being
  popped and is compared again in the next cycle. An older word, an EOB marker included, is
  discarded without a token.
- A group outside the 32-slot window neither enters nor compares, or a group a full ring ahead
  would close an older bunch's slot.
- An EOB marker can open a slot, and a bunch with no hits leaves as a header and a trailer word.
  The sequencer starts a slot only while it is still open, so an empty bunch that completes and
  frees its slot within a cycle is not sent twice.
- When two groups find the same unopened slot in one cycle, the lower-numbered group opens it.
- Free-page candidates come from the map as it stood at the start of the cycle, so a page freed
  at an edge can be taken from the next cycle on.
- Truncation is decided before pages are taken, lane 0 first, and a truncated hit never takes a
  page. The hit count counts stored hits only.
- A write reaching the macro three edges after the allocator still keeps read after write; four
  edges break it. The planned two edges leave one edge of margin.

Two rules were added after the models and are not in them. They are checked by the testbench
only:

- A group at an opened slot without a word closes it as missing after the timeout, exactly as a
  newer word would. A group at a slot not yet opened never times out, so the timeout cannot
  move a group past the open pointer or close a slot before it holds a bunch.
- A slot's partial bit is cleared in the same edge that records its bunch ID, and a landing
  in that edge sets it, so the word that opens a slot flags it.
