Interface
=========

The event builder takes hit words from the eight column groups of the end-of-column logic,
stores them in SRAM pages by bunch, and sends every bunch to the link block as one frame of
64-bit words once all enabled column groups have closed it. This document states what you see
at the ports and registers, and is complete enough to verify the block from. The plan and its
budgets are in the specification (doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - side
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asserts asynchronously
   * - ``bcr``
     - in
     - 1
     - south
     - bunch-counter reset, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs, 0 while ``scan_en`` is 0
   * - ``cg_valid``
     - in
     - 8
     - north
     - bit g: column group g presents a word
   * - ``cg_data``
     - in
     - 256
     - north
     - word of group g in bits 32g+31 to 32g
   * - ``cg_ready``
     - out
     - 8
     - north
     - bit g: group g's word is taken at this edge
   * - ``frame_data``
     - out
     - 64
     - west
     - frame word
   * - ``frame_valid``
     - out
     - 1
     - west
     - ``frame_data`` holds a word
   * - ``frame_ready``
     - in
     - 1
     - west
     - the link block takes the word at this edge
   * - ``pclk``
     - in
     - 1
     - east
     - APB clock, 20 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - east
     - APB reset, active low, asserts asynchronously
   * - ``paddr``
     - in
     - 12
     - east
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - east
     - APB control
   * - ``pwdata``
     - in
     - 32
     - east
     - APB write data
   * - ``prdata``
     - out
     - 32
     - east
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - east
     - APB completion and error

All column-group and link ports are sampled and driven on the rising edge of ``clk``, the APB
ports on the rising edge of ``pclk``. Every output comes from a register, except ``scan_out``,
which is a register gated by ``scan_en``. In functional mode ``scan_en`` and ``test_mode`` are
0 and ``scan_in`` is not read.

Column-group ports
------------------

Each group has one valid/ready port. A word transfers on a rising edge of ``clk`` at which
``cg_valid[g]`` and ``cg_ready[g]`` are both 1. A group keeps its word and ``cg_valid[g]``
until the transfer. ``cg_ready[g]`` does not depend on ``cg_valid[g]`` in the same cycle.

.. list-table:: Hit word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``eob``
     - 0: hit, 1: end-of-bunch (EOB) marker
   * - 30:19
     - ``bunch_id``
     - bunch ID, 12 bits
   * - 18:10
     - ``row``
     - pixel row, 0 to 511 (hit only)
   * - 9:4
     - ``column``
     - pixel column within the group, 0 to 63 (hit only)
   * - 3:0
     - ``tot``
     - time over threshold (hit only)

In an EOB marker, bits 18:0 are not read.

Traffic rules
~~~~~~~~~~~~~

For every triggered bunch, each group sends its hits of that bunch and then one EOB marker, also
when it has no hits. All groups visit the bunches in the same order. Bunch IDs need not be
consecutive, but they increase modulo 4096 in sending order, and the bunches in flight at one
time span less than 2048 IDs. Bunch ID ``a`` is newer than ``b`` when ``(a - b) mod 4096`` lies
between 1 and 2047, and older when it lies between 2049 and 4095.

When ``cg_ready[g]`` is 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cg_ready[g]`` is 0 while the core is in reset, after a core reset until the configuration has
arrived from the APB side (see Resets), and while group g's input FIFO is full. The FIFO holds
4 words. It fills when the two write lanes are busy with other groups, when hits wait for free
pages (see Storage and drops), when group g has reached a bunch 32 slots ahead of the oldest
slot not yet freed, or, before its first word after an enable or a core reset, while its word
waits for another group to open a slot (see Bunch alignment). A slot is freed once the last
read of its pages has been issued, before its frame leaves. While ``frame_ready`` is 0 the
readout still takes up to 9 complete bunches out of the store ahead of their frames, so a group
gets through at least 32 and at most 41 bunches, counting the oldest bunch whose frame is not yet
sent.

A disabled group (its bit of ``GROUP_ENABLE`` is 0) has ``cg_ready[g]`` at 1 outside reset, from
the edge after the core's copy of ``GROUP_ENABLE`` changes. Every word that it sends, and every
word still in its FIFO when it was disabled, is discarded and counted in ``WORDS_DISCARDED``.

Bunch alignment
~~~~~~~~~~~~~~~

The block keeps one slot for each bunch in flight, at most 32, in the order in which the bunches
arrive. Each group has its own position in that order and moves on by one slot when it sends an
EOB marker. The first word of any group for a slot opens the slot with that word's bunch ID.
Every later word is compared with the bunch ID of the group's slot:

- equal: the word belongs to the slot. A hit is stored; an EOB marker closes the slot for the
  group.
- older: the word is discarded and counted in ``WORDS_DISCARDED``. Its bunch has passed.
- newer: the group closes its slot as missing (its bit is set in the frame's ``missing`` field,
  and ``MISSING_EOB`` counts it), moves on to the next slot and compares again in the next cycle.

A group also closes its slot as missing, as a newer word would, when it stands at an opened slot
with no word waiting for it. This time is counted in steps of a free-running prescaler of 1,024
cycles, and the third step closes the slot, so the group has been without a word for 2,049 to
3,072 cycles. At the ports the time counts from the later of two edges: the one that took the
group's last word and the one that took the word that opened the slot. A word of the group
taken up to 2,049 cycles after that edge still finds the slot open, and a word taken 3,073
cycles or more after it finds the group at the next slot, provided that neither word waited in
the block behind others. A group at a slot not yet opened does not time out.

A word that reaches a slot not yet opened is discarded and counted when its bunch is not newer
than the youngest bunch in flight. With no bunch in flight, a word opens a slot (a group before
its first word only as stated below), so the rest of a bunch whose frame has left goes out as a
second frame of that bunch ID, with the other enabled groups' missing bits set. A group that is
enabled, or that leaves a core reset, starts at the next slot not yet opened. Its first word is
the first of its words that matches or opens a slot; its words of older bunches are discarded and
are not its first word. Until its first word, it opens no slot while there is another enabled
group that has had its first word: a word of it that would open a slot waits at the head of its
FIFO until another group opens one. It holds back the slot at its position, so a newer word closes
that slot as missing, and the bunches from its starting slot on that its first word closes as
newer carry its missing bit.

A bunch is complete when every enabled group has closed its slot. A group that is disabled while
a bunch waits for it leaves that bunch, so the bunch completes without it. Hits that have left its
FIFO for a write lane are stored. Words still in its FIFO, its head buffer included, are discarded
and counted, so each word that it sent before the disable reached the core is either stored once
or discarded.

A bunch that takes the first word of a group since a core reset, or since the group was
enabled, is flagged ``partial`` in its header, because the group may have sent hits of it
before. The flag is set by a stored hit, by an EOB marker that closes the slot, and by the word
that opens the slot. The first bunch after every core reset is therefore flagged.

In normal traffic every slot holds exactly one bunch and no frame flags a missing group. After a
core reset in mid-traffic, a lost EOB marker, or a group enabled in mid-traffic, the frames of the
bunches then in flight may lack hits or be flagged, and a bunch that a group reaches only as
older may have no frame. A group left one slot behind closes that slot with its next word when
the IDs of consecutive bunches differ by less than 2,048, and by the timeout when they differ by
more. The timeout comes in time when the group's last word of one bunch and its first word of the
next lie at least 3,073 cycles apart, which holds when it sends each bunch within 1,024 cycles of
its trigger. From the first bunch that every enabled group starts after the event, frames are
complete again.

Because of the timeout, a group that sends the words of one bunch more than 2,049 cycles apart,
or starts a bunch that long after another group opened it, can lose the rest of that bunch. An
enabled group that sends nothing holds every bunch for up to 3,072 cycles, so a column group
that has failed must be disabled.

Storage and drops
~~~~~~~~~~~~~~~~~

Hits are stored in 128 pages of 32 hits, at most 4096 hits in flight. Each bunch counts the
hits it stores against ``TRUNC_LIMIT``.

When the store runs low on pages while the oldest bunch not yet freed is complete, hits wait in
the input FIFOs instead of being dropped. No hit leaves a FIFO then, so each ``cg_ready[g]``
falls once its FIFO is full of words that are waiting. EOB markers, words that are discarded and
words of disabled groups still go on as long as they reach the head of their FIFO. The complete
bunch frees its pages as it is read out, and the hits go on once the link takes its frame. The
store waits with up to four pages free (see Page store in the specification).

A hit is dropped:

- when its bunch has already stored ``TRUNC_LIMIT`` hits. A new limit applies from the next hit
  of every bunch. It is counted in ``HITS_TRUNCATED``
  and the frame's ``truncated`` flag is set. Of two hits of one bunch taken in one cycle, the one
  on write lane 0 counts first, so which of them is dropped at the limit is not defined at the
  ports.
- when no page is free for it, which happens only while the oldest bunch not yet freed is
  incomplete. It is counted in ``HITS_OVERFLOW`` and the frame's ``overflow`` flag is set. When
  exactly one page is free and hits of two different bunches need a new page in the same cycle,
  one of them takes it and the other is dropped.

Hits cannot wait while the oldest bunch is incomplete. A group that has not closed that bunch
may hold hits of it ahead of its EOB marker, and once the bunch fills the store, only dropping
them lets it complete and free its pages. An EOB marker never needs a page, so every bunch completes and its pages drain. Every hit
that is not dropped appears exactly once in its bunch's frame.

Link port
---------

``frame_valid`` and ``frame_data`` follow the valid/ready rule of the column groups: a word
transfers on a rising edge at which ``frame_valid`` and ``frame_ready`` are both 1, and once
``frame_valid`` is 1 it and ``frame_data`` hold until the transfer. ``frame_valid`` does not
depend on ``frame_ready`` in the same cycle. Frames follow one another without a gap word, in
the order in which their bunches arrived.

A frame is a header word, then payload words, then the CRC-16 in the low 16 bits of its last
word. Bits 63:62 of every word give its type, and bits 61:0 carry its data.

.. list-table:: Word types
   :header-rows: 1

   * - bits 63:62
     - word
   * - ``11``
     - header
   * - ``10``
     - payload word
   * - ``01``
     - last word of the frame, the one that holds the CRC (a payload word or a trailer word)
   * - ``00``
     - never sent by this block, left for the idle words of the link block

Because the codes are packed across word boundaries, a payload word can look like a header in
its data bits, but never in its type. You can therefore find every frame start from the type
bits alone. A frame cut by a core reset ends without its last word, and the next word is the
header of a new frame.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - ``11``
     - header type
   * - 61:50
     - ``bunch_id``
     - bunch ID of the slot
   * - 49:38
     - ``bx``
     - bunch counter in the cycle in which the bunch completed
   * - 37:25
     - ``hits``
     - number of hit codes in the payload, 0 to 4096
   * - 24:17
     - ``missing``
     - bit g: enabled group g closed this bunch as missing (0 for a disabled group)
   * - 16
     - ``truncated``
     - at least one hit of the bunch was dropped at the truncation limit
   * - 15
     - ``overflow``
     - at least one hit of the bunch was dropped for want of a page
   * - 14
     - ``partial``
     - possibly incomplete bunch: it received the first word of a column group after a core
       reset or after the group was enabled, so it may lack that group's earlier hits
   * - 13:0
     - 0
     -

Hit codes
~~~~~~~~~

Each hit is coded as ``near`` or ``far`` against the previous hit of the same group in the
same frame. The first hit of each group in a frame has no previous hit and is coded far. Every
other hit is coded near when both differences fit, and far otherwise.

.. list-table:: Hit codes, most significant bit first
   :header-rows: 1

   * - code
     - bits
     - fields
   * - near
     - 16
     - ``1``, group (3), row minus previous row (4, two's complement, -8 to 7), column minus
       previous column (4, two's complement, -8 to 7), tot (4)
   * - far
     - 23
     - ``0``, group (3), row (9), column (6), tot (4)

The order of the hits within a frame is not defined. A receiver decodes exactly ``hits`` codes.

Payload and CRC
~~~~~~~~~~~~~~~

The codes are packed without gaps into bits 61:0 of the payload words, the first code from bit 61
of the first payload word, and a code may cross from bit 0 of one word into bit 61 of the next.
The bits after the last code are 0. When the last payload word has at least 16 bits left after
the last code, the CRC occupies its bits 15:0. Otherwise, and when the frame has no hits, a
trailer word follows whose bits 61:16 are 0 and whose bits 15:0 hold the CRC.

The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, no bit
reflection and no final XOR (its value for the ASCII string ``123456789`` is 0x29B1). It covers
bits 61:0 of every word before the CRC field, most significant bit first: the header, each
payload word, and bits 61:16 of the last word. The type bits are not covered.

A frame with n code bits therefore has ``1 + ceil((n + 16) / 62)`` words.

Registers
---------

The APB slave follows the AMBA APB protocol (APB3 with ``pready`` and ``pslverr``). Addresses
are byte addresses of 32-bit registers. Reads and writes to registers on the APB side complete in
the first access cycle. A read of a counter waits until a snapshot of the counter has crossed
from the core clock, and ``pready`` stays 0 for at most 12 ``pclk`` cycles of the access phase.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4556_4201
     - block identifier
   * - 0x004
     - ``GROUP_ENABLE``
     - RW
     - 0x0000_00FF
     - bits 7:0, bit g enables column group g
   * - 0x008
     - ``TRUNC_LIMIT``
     - RW
     - 0x0000_1000
     - bits 12:0, hits stored per bunch at most (values above 4096 act as 4096)
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0001
     - bit 0: core in reset; bit 1: configuration update in flight
   * - 0x010
     - ``HITS_STORED``
     - RO
     - 0
     - hits written to the page store
   * - 0x014
     - ``HITS_TRUNCATED``
     - RO
     - 0
     - hits dropped at the truncation limit
   * - 0x018
     - ``HITS_OVERFLOW``
     - RO
     - 0
     - hits dropped for want of a page
   * - 0x01C
     - ``WORDS_DISCARDED``
     - RO
     - 0
     - words of passed bunches and of disabled groups
   * - 0x020
     - ``MISSING_EOB``
     - RO
     - 0
     - slots closed as missing
   * - 0x024
     - ``FRAMES_SENT``
     - RO
     - 0
     - frames whose last word has transferred
   * - 0x028
     - ``CHECK_ERRORS``
     - RO
     - 0
     - stored words whose check failed on readout

Bits not listed read as 0 and ignore writes. The counters (0x010 to 0x028) count in the core
clock domain, are 32 bits wide, wrap, and are cleared by the core reset. An access to any other
address, a write to a read-only register and a read of a counter while the core is in reset
complete with ``pslverr`` 1, change nothing, and read 0. ``paddr[1:0]`` is not read.

``GROUP_ENABLE`` and ``TRUNC_LIMIT`` are copied into the core clock domain after each write, and
the core acts on the copy. ``STATUS`` bit 1 is 1 from the write until the copy has arrived, which
takes at most 8 ``pclk`` cycles plus 4 ``clk`` cycles. After a core reset that dropped an update,
bit 1 falls at most 12 ``pclk`` cycles plus 8 ``clk`` cycles after ``rst_n`` rises, or 8 ``pclk``
plus 4 ``clk`` cycles after a later write. Two writes in quick succession both land in
the registers, and the core receives the last value, perhaps without the one between.

Bunch counter
-------------

The bunch counter is 12 bits wide and steps once every second ``clk`` cycle, at the bunch
crossing rate. ``bcr`` at 1 on a rising edge of ``clk`` clears it and restarts its two-cycle
phase. The core reset also clears it. The header's ``bx`` field holds its value in the cycle in
which the bunch completed.

Resets
------

Each reset asserts asynchronously and is released through a two-flop synchronizer in its own
clock domain, so the logic leaves reset two edges after the pin rises.

Core reset alone (``rst_n``)
  A core reset of any length has the same effect, down to a pulse shorter than one ``clk``
  period. While ``rst_n`` is 0, ``cg_ready`` and ``frame_valid`` are 0. The FIFOs, slots and
  pages are emptied, a frame in progress is cut without its remaining words, the core's copy of
  the configuration returns to the reset values of ``GROUP_ENABLE`` and ``TRUNC_LIMIT``, and the
  counters and the bunch counter clear. The first word sent after the reset is a header. The APB
  registers keep their values, and APB writes during the reset land in them.

  The core reports every reset to the APB side and keeps the report up until the APB side has
  acknowledged it, so the APB side sees even a pulse that no ``pclk`` edge falls inside. ``STATUS`` bit 0 reads 1 from at most two
  ``pclk`` cycles after ``rst_n`` falls until the APB side has seen the acknowledge complete, and
  a counter read that starts or still waits in that time completes with ``pslverr``. The APB side
  then sends the whole configuration, and ``cg_ready`` stays 0 until it has arrived. You get
  ``cg_ready`` back at most 8 ``pclk`` cycles plus 8 ``clk`` cycles after ``rst_n`` rises, for a
  reset of any length.
APB reset alone (``presetn``)
  While ``presetn`` is 0 or its synchronizer has not yet released, ``pready`` and ``pslverr``
  are 0, so an access that starts then waits until the block leaves reset. The registers return
  to their reset values, and once the reset ends those values are sent to the core. The core goes
  on with its copy until they arrive.
Both resets
  When both resets overlap, ``cg_ready`` returns at most 10 ``pclk`` cycles plus 8 ``clk`` cycles
  after the later of ``rst_n`` and ``presetn`` rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two hits of one bunch in one cycle
     - both are stored; lane 0 counts first against ``TRUNC_LIMIT``
   * - one free page, two bunches need a page, the oldest bunch not yet freed incomplete
     - one hit takes the page, the other is dropped as overflow
   * - the store runs low, the oldest bunch not yet freed complete
     - hits wait in the FIFOs and ``cg_ready`` falls as they fill; EOB markers and discards go on
   * - a hit and then an EOB marker of one group
     - the hit is counted in its bunch before the EOB marker closes the slot
   * - a group disabled after it has taken hits
     - hits that have left its FIFO for a write lane are stored and sent; words still in its FIFO,
       its head buffer included, are discarded and counted
   * - an APB write during a core reset
     - lands in the register and reaches the core after the reset
   * - a configuration update in flight at a core reset
     - is dropped; the whole configuration, the written value included, reaches the core after
       the reset
   * - an APB write while an update is in flight
     - lands in the register; the core receives the last value
   * - reading and writing one page
     - never: a bunch is read only after all its hits are written
   * - a counter read that overlaps a core reset, however short
     - ends within 12 ``pclk`` cycles, with ``pslverr`` and data 0 or with a value that the
       counter held during the access (before the reset, or counted since). A read that starts
       while ``STATUS`` bit 0 reads 1 always ends with ``pslverr``.
   * - ``bcr`` and a counter step in one cycle
     - ``bcr`` wins: the counter is 0

Performance
-----------

Latency
  From the edge at which the last EOB marker of a bunch transfers into the block to the edge
  that puts that bunch's header word on ``frame_data`` with ``frame_valid`` at 1, without
  contention: at most 11 cycles. Without contention means that no other bunch is being read out,
  ``frame_ready`` is 1, and the bunch's hits have reached the write lanes by the time its last EOB
  marker transfers, so that the marker waits behind no hit in its FIFO. A bunch of 64 hits sent
  back to back needs 32 cycles of the two lanes, and its last EOB marker waits behind them.
Input rate
  Two hits per cycle, sustained, when at least two groups have hits waiting. EOB markers use no
  write lane.
Output rate
  One frame word per cycle while complete bunches are waiting and ``frame_ready`` is 1.

The output carries 62 data bits a cycle, so two hits a cycle in and one word a cycle out hold
together when a hit costs at most 31 bits of frame, overhead included. The reference workload
is bunches of 64 hits, eight from each group, with each group's hits of a bunch inside a box of
8 rows by 8 columns. Its hits code as 8 far and 56 near codes, 1,080 bits, so a frame is
1 + ceil(1,096 / 62) = 19 words for 64 hits, 18.4 data bits a hit. Sparser traffic stores one page per 32 hits, so at two hits a cycle
with the output stopped the 128 pages fill in 2,048 cycles.

The testbench measures, on that workload:

``hits_per_cycle``
  hits transferred at the column-group ports, divided by the cycles from the first such
  transfer to the last, both counted.
``words_per_cycle``
  with ``frame_ready`` held at 0 until at least 16 bunches are complete and then at 1, frame
  words transferred, divided by the cycles from the first transfer to the last word of those
  bunches, both counted.
``latency_cycles``
  the latency above, on a lone bunch after the block has been idle, whose EOB markers follow its
  hits after the lanes have stored them.
