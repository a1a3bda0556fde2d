Verification
============

The event builder is verified at its ports by one self-checking testbench, ``evb_tb``
(``tb/evb_tb.sv`` with its types in ``tb/evb_tb_pkg.sv``), against the Interface document. The
testbench drives the eight column-group ports, the link port and the APB port, decodes every
frame, and compares it with the bunches that it sent. A reference model in Python
(``model/evb_model.py``) encodes and decodes frames independently of the testbench and predicts
the frames of directed traffic, and the testbench reads its results from ``tests/cases``. The
design itself is never looked into: every check uses the ports and the registers only.

Test environment
----------------

``clk`` runs at the period given by ``+period_ns`` (12.5 ns by default) and ``pclk`` at 50 ns,
started at a different fraction of the ``clk`` period in every run. The ``random`` and
``apb_reset`` runs use 50.05 ns, so that the phase of the two clocks sweeps during the run.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, and ``scan_out`` is checked to be 0
at every falling edge of ``clk``.

The testbench changes its inputs and samples the outputs at the falling edge of ``clk`` (of
``pclk`` for APB), so every transfer is known before the rising edge that makes it. Resets are
asserted and released 2 ns after a rising edge of their own clock. Traffic comes from a
generator of its own (xorshift), so both simulators see the same words.

Every run starts with both resets. The configuration of the run is written over APB while the
core is still in reset, and ``bcr`` is pulsed six cycles after each core reset ends. The
testbench checks that ``cg_ready`` and ``frame_valid`` are 0 while ``rst_n`` is 0, that
``cg_ready`` stays 0 for at least four edges after ``rst_n`` rises, and that ``pready`` and
``pslverr`` are 0 during the APB reset and the two ``pclk`` edges after it. A pulse on ``rst_n``
that falls between two falling edges of ``clk`` counts as a core reset seen at the second of
them.

How frames are checked
----------------------

Frame words are taken whenever ``frame_valid`` and ``frame_ready`` are both 1. While a word
waits, ``frame_valid`` must stay 1 and ``frame_data`` must not change. The decoder reads the
header, then decodes near and far codes as their bits arrive, and a frame ends after exactly
``1 + ceil((n + 16) / 62)`` words for ``n`` code bits. A whole frame must have:

- type ``11`` on its first word, ``01`` on its last and ``10`` on every word between,
- header bits 13:0 at 0 and a hit count of at most 4096,
- the first hit of each group coded far, and every other hit coded near exactly when both
  differences fit in four bits,
- zero bits between the last code and the CRC field,
- the CRC-16 (0x1021, start 0xFFFF) of bits 61:0 of every word before the CRC field in its
  last 16 bits.

A second decoder, the blind receiver, sees the same port words but knows nothing of resets. It
starts a frame at every word of type ``11``, takes a header that comes while a frame is open as
the cut of that frame, and fails on a word of type ``00`` or on a payload or last word outside a
frame. Each frame that it closes must end on its codes exactly at the word of type ``01`` and
pass the length, padding and CRC checks above. At every frame of the decoder, the blind receiver
must have closed the same frame, with the same header, and have counted as many cut frames as
core resets have cut. It runs in every run.

A model in the testbench follows the bunch slots from the words that the column-group ports
actually take, in the order of their transfers: the first word of a slot opens it, an equal
bunch ID stores a hit or closes the slot, an older word is discarded, and a newer word closes
the slot as missing and moves on. Disabled groups are discarded. From this the testbench keeps
one expected bunch for each slot, in arrival order, with the hits sent to it (as a multiset of
group, row, column and time over threshold), its missing mask, the truncation limits in force
while its hits arrived, the groups whose first word since a core reset or an enable landed in
it, and the edges of its first word and of its last close.

A group left alone at an opened slot closes it as missing by the timeout. The model closes the
slot once 3,137 edges (3,073 and 64 for words that waited in the block) have passed without a
word of the group since the later of its last transfer and the slot's first word, and accepts a
frame of the slot from 2,051 edges on. A run whose traffic gives such a group a word between
2,050 and 3,137 edges fails, because the block may then go either way. A group enabled while
the block is idle, or in a window in which it sent nothing and no bunch opened, starts at the
next slot: it opens no slot while another enabled group has had its first word, and its words
of a bunch already opened are discarded.

Each frame must be the next expected bunch, with these checks:

- every hit in the frame was sent for this bunch, and no more often than it was sent,
- with a known limit and no page shortage possible, the frame holds exactly
  ``min(sent, TRUNC_LIMIT)`` hits, ``truncated`` is set exactly when hits were dropped,
  ``overflow`` is 0, and the hits of each group are the first ones that group sent,
- where the limit was written while the block was idle during the bunch, the frame holds exactly
  the hits that the limit in force at each transfer admits, and ``truncated`` is set exactly when
  hits were dropped, but the hits kept need not be each group's first ones,
- where a page shortage is possible, every lost hit is flagged, ``overflow`` is set only there,
  and ``truncated`` only where a limit was reached,
- the ``missing`` field equals the model's mask,
- the ``partial`` flag is 1 where a group's first word since a core reset or its enable surely
  landed in the bunch, 0 where none can have, and either value where the model cannot tell
  (bunches in flight across a core reset, and words that a group sent during its enable window),
- for the frames of ``tests/cases``, the ``partial`` flag also equals the reference model's,
- ``bx`` is one of the values of the bunch counter between the bunch's last close and the
  edge that put the header on ``frame_data``. The counter is modelled from ``bcr`` and the
  cycles: cleared by ``bcr`` and by the core reset, one step every second cycle, ``bcr``
  winning over a step. A frame whose window holds a counter value that the model cannot know
  (after a core reset and before the next ``bcr``) is not checked against the counter.

A page shortage is possible only in the phases of a run that may fill the store, and there only
in cycles in which the bunches not yet sent could need more than the 128 pages, at
``ceil((n + 2) / 32)`` pages for ``n`` stored hits, and a bunch that the block may not yet have
freed is incomplete. The block may have freed up to 9 bunches, the next frame expected included,
and a bunch counts as incomplete until 40 cycles after its last close at the ports, because the join
sees its EOB markers only after the hits ahead of them in the FIFOs. Every bunch not yet sent in
such a cycle is checked as one that may lose hits to overflow. Elsewhere hits wait for pages, so
their bunches are checked exactly.

Events relax these checks only where the Interface document allows it. After a core reset,
bunches then in flight may be absent, may lack any hit and may flag any group as missing, but
may only hold hits that were sent to them after the reset. While an enable or disable may or may
not have reached the core (from the start of the APB write until ``STATUS`` bit 1 has returned to
0), the bunches then open may lack hits of that group, for an enable only once the group sends a
word in that window. For a disable, the hits kept must be the first ones that the group sent,
and must include every hit that it sent more than ten cycles before the write. The missing bit
of a disabled group must stay 0. While a new truncation limit may or may not apply, both limits
are allowed. Bunches that every enabled group starts after such a window are checked exactly
again.

At the end of every run the testbench lets all frames out and reads the counters. They are
compared with the frames since the last core reset:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - counter
     - expected
   * - ``HITS_STORED``
     - the hits in the frames
   * - ``FRAMES_SENT``
     - the frames received
   * - ``MISSING_EOB``
     - the missing bits set in the frames
   * - ``HITS_TRUNCATED``, ``HITS_OVERFLOW``
     - the hits lost by frames that flag only one of the two, exactly; hits of frames that flag
       both, or that lost hits in an event, may go to either
   * - ``WORDS_DISCARDED``
     - the model's count of older words and words of disabled groups, as a range where an
       event makes it uncertain (a disable adds up to a whole FIFO)
   * - ``CHECK_ERRORS``
     - 0

Every APB access waits on ``pready``. Register accesses outside the APB reset must complete in
their first access cycle, and counter reads within 12 ``pclk`` cycles. A ``pslverr`` must come
with read data 0. After every configuration write ``STATUS`` bit 1 must read 1, and must fall
within 8 ``pclk`` and 4 ``clk`` cycles. Disabled groups must hold ``cg_ready`` at 1.

Runs
----

Each run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` as its last line, or prints
``BENCH FAIL`` with the reason and stops with ``$fatal``. Each has a watchdog on the ``clk``
cycles, and every run prints ``FIGURE cycles``. DR-n are the findings of the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 16 52 8 10

   * - run
     - plusargs
     - what it checks
     - finding
     - figure
   * - workload
     - ``+test=workload``
     - The reference workload of the Interface document (section Performance): 136 bunches of
       64 hits, eight from each group inside an 8 by 8 box, sent at full rate. ``frame_ready``
       is held at 0 until 16 bunches are complete and then at 1. ``hits_per_cycle`` counts the
       hits at the column-group ports over the cycles from the first hit transfer to the last;
       ``words_per_cycle`` counts the frame words over the cycles from the first transfer to the
       last word of those 16 bunches. Inside that window a cycle without a word fails the run.
       About 5,300 cycles of steady traffic, which also serve for power.
     - DR-6
     - ``hits_per_cycle``, ``words_per_cycle``
   * - latency
     - ``+test=latency``
     - Five lone bunches (0 to 64 hits) after 40 idle cycles: the edges from the transfer of the
       last EOB marker to the edge that puts the header on ``frame_data``. The largest is
       printed. Also the whole register map during the core reset: reset values, ``pslverr``
       for other addresses, for writes to read-only registers and for counter reads, unlisted
       bits, and ``paddr[1:0]`` not read.
     - DR-9
     - ``latency_cycles``
   * - random
     - ``+test=random``
     - Three seeds, each after both resets: 140 bunches with 0 to 20 hits a group, bunch steps of
       1 to 8 with one of 500 to 1500 and a wrap through 0, one or two groups disabled but
       sending, a random limit (4096, 12, 3 or 0), clustered, random and shared hit places,
       gaps on ``cg_valid``, ``frame_ready`` at 25, 60 and 100% and random ``bcr`` pulses.
     - DR-7
     -
   * - core_reset
     - ``+test=core_reset``
     - Group 7 masked and the limit written before the reset, group 0 starting every bunch late
       so that the groups stand at different bunches. The core reset comes while a counter read
       waits; during it ``STATUS`` reads 1, a counter read ends with ``pslverr`` and the limit is
       written again. A counter read starts in the first ``pclk`` cycle after the reset and the
       groups offer words in the first ``clk`` cycle. The first bunches after the reset must use
       the new limit and the mask. A second reset cuts a frame. A third reset cuts a frame of
       42 hits right after its third word, with ``frame_ready`` held at 0 from there and five
       complete bunches queued behind it. Six more bunches are queued after the reset and then
       sent back to back, and the blind receiver must count exactly one more cut frame and find
       all six. Then one bunch of 4,080 hits must be stored whole. Then triggers 2,200 crossings
       (4,400 cycles) apart, bunch IDs 100, 2300, 404 and on: a fourth reset comes after group 0
       has closed bunch 100 and before groups 1 to 6 have, which open slot 0 with it after the
       reset. Group 0 must leave that slot by the timeout, and every bunch from 2300 on must be
       sent whole. Last, group 0 sends 20 of its 30 hits of a bunch before a fifth reset and 10
       after it, which open slot 0, and the frame must be flagged ``partial``.
     - DR-3, DR-4
     -
   * - apb_reset
     - ``+test=apb_reset``
     - Limit 40 on bunches of 48 hits. An APB reset in mid-traffic with a read that starts
       during it and must wait, return the reset value and not disturb the frames; later a limit
       write during traffic, and a second APB reset with a read in the first ``pclk`` cycle after
       it. Bunches after each reset must hold all 48 hits. Then, with ``GROUP_ENABLE`` 0x7F and a
       limit of 11 or 14, 24 core resets of one ``clk`` period, 9 ns or 5 ns, at offsets that
       step through one ``pclk`` period. A third come while a counter read waits, a third right
       after a limit write, and a third are followed by a counter read or a limit write in the
       first ``pclk`` cycle after ``rst_n`` rises. Every fourth is repeated 60 to 310 ns later.
       After each, ``cg_ready`` must be back within 8 ``pclk`` and 8 ``clk`` cycles, and one
       bunch of 21 hits from groups 0 to 6, with three hits but no EOB marker from group 7, must
       complete with exactly the limit's hits, ``truncated`` set and group 7's words counted in
       ``WORDS_DISCARDED``. Every counter must match, and a read across a reset must end within
       12 ``pclk`` cycles with ``pslverr`` and data 0 or with a value the counter held during
       the access. Misses of this phase are listed in the log and the sweep goes on.
     -
     -
   * - enable
     - ``+test=enable``
     - Group 3 disabled while it alone holds a bunch open and sends a hit every cycle, group 6
       while it sends a hit every third cycle and the others go on; both enabled again in
       mid-traffic. Then group 7 is masked while it sends the first hits of a bunch that groups
       0 to 6 complete, and is enabled while that frame is stalled with ``frame_ready`` at 0,
       and again, with a new bunch, after the frame was sent. It sends the rest of the bunch and
       the next bunch with the others: the first bunch must be sent once without group 7, the
       second whole and flagged ``partial``. After the frame was sent, no bunch is in flight and
       groups 0 to 6 have had their first words, so group 7's words of the sent bunch must wait
       200 cycles with ``cg_ready[7]`` at 0 and no frame leaving. Group 7 is then enabled after
       20 of its 30 hits of a
       bunch, and the frame must hold the last 10 and be flagged ``partial``. Then one bunch of
       4,080 hits must be stored whole, so no page was lost.
     - DR-5, DR-3
     -
   * - lost_eob
     - ``+test=lost_eob``
     - The streams of ``tests/cases/lost_eob.hex``: a lost EOB marker after hits, a group that
       sends nothing for a bunch, a late hit and a repeated EOB marker of passed bunches. Each
       frame and every counter must equal the reference model's. Then 36 bunches in which one
       group in turn loses its EOB marker, so that every slot carries a missing bit, and 36
       whole bunches, whose frames must flag no group. Last, triggers 2,200 crossings (4,400
       cycles) apart, bunch IDs 100, 2300, 404 and on, with group 0's EOB marker of bunch 100
       lost: the header of bunch 100 must follow group 0's last word by 2,051 to 3,085 cycles,
       with group 0 missing, and every later bunch must be sent whole.
     - DR-3
     -
   * - one_page
     - ``+test=one_page``
     - Bunch A of 4,064 hits fills 127 pages with ``frame_ready`` at 0, then a hit of A and the
       first hit of bunch B ask for the last page in the same cycle. Exactly one bunch must
       gain 24 or 32 hits, the other none, each loss flagged as overflow, no hit twice or in the
       wrong bunch. Then one bunch of 4,080 hits must be stored whole. Two more pairs of
       bunches leave free pages inside the chain of a bunch that is still open. In the first,
       an older bunch stores its hits on pages 104 to 107 after a newer bunch has taken pages
       0 to 103, and the newer bunch then takes 108 to 111. Once the older one is sent, the
       newer one takes 104 and 105 from the low end of the map. In the second, an older bunch
       on pages 0 to 9 is sent while a newer one holds 10 to 127. Three single hits put the
       newer bunch's second half one word ahead, and hits in pairs from two groups then make
       that half take pages 9 and 8 alone from the high end. While each newer bunch fills,
       group 0 holds the older one open with an EOB marker of a passed bunch every 1,000 cycles,
       which is discarded, so that it does not time out. Each of these frames must hold
       every hit exactly once. Last, lane races (see Coverage and mutants) put half 0 of a
       bunch 41 hits ahead of half 1, and then half 1 of another bunch 17 hits ahead of half 0,
       so that the lagging half moves on to pages inside its chain. Every frame of the races
       must hold exactly the hits that the limits in force admit.
     - DR-1, DR-2
     -
   * - capacity
     - ``+test=capacity``
     - Groups 0 and 1 fill the store with two bunches at two hits a cycle, then one hit at a time
       until ``HITS_OVERFLOW`` becomes 1. ``HITS_STORED`` at that point must be at least
       128 x 32 - 2 x 32 = 4,032, because each of the two bunches can leave at most 32 words of
       its pages unused.
       Then groups 0 to 2 take turns to send 64 bunches of 100 to 160 hits with gaps, so that
       three bunches of several pages store at once and meet on the lanes in changing pairs.
       Every one of these frames is checked exactly.
     - DR-2, DR-6
     - ``store_hits_at_overflow``, ``fill_hits_per_cycle``
   * - backlog
     - ``+test=backlog``
     - ``frame_ready`` held at 0 with 40 bunches of one hit a group queued: every group must take
       68 to 84 words (32 to 40 bunches of 2 words and 4 in its FIFO) before its ``cg_ready``
       stays 0.
       Then 80 more bunches with ``frame_ready`` at 40%, so the groups push at the edge of the
       slot window while frames are read. Then a link stall of 2,200 cycles with 20 bunches of
       256 hits queued, each from groups 0 to 3 or 4 to 7 in turn: ``HITS_OVERFLOW`` must stay
       0 and ``cg_ready`` must be 0 for at least 100 cycles in a row while 16 complete bunches
       fill the store, and every frame must hold all its hits. ``store_hits_at_wait`` is
       ``HITS_STORED`` at the end of the stall. Last, 600 bunches of eight hits, one from each
       group, at full link rate, and 40 bunches of 192 hits with ``frame_ready`` at 25%, both
       without overflow.
     - DR-8
     - ``store_hits_at_wait``
   * - equal_address
     - ``+test=equal_address``
     - The same row, column and time over threshold in every group, one of them twice in a
       group, the corners of the pixel range, and steps of -8, +7 and +8 at the edge of the near
       code.
     - DR-7
     -
   * - truncation
     - ``+test=truncation``
     - Limit 25 with two groups on one bunch at two hits a cycle (the hits kept of each group
       must be its first ones), exactly 25 hits without a flag, writes of the limit 0 to 3
       ``pclk`` cycles apart (the core must use the last), limit 0, and limit 8191: a bunch of
       4,100 hits must keep 4,096 and flag ``truncated``, not ``overflow``. Last, limit 10 on
       32 bunches of 12 hits, one in every slot, and then 32 bunches of exactly 10 hits in the
       same slots, which must not flag ``truncated``.
     -
     -
   * - apb_reset_first
     - ``+test=apb_reset_first``
     - With the core held in reset, a ``STATUS`` read whose setup phase is the first ``pclk``
       cycle after the APB reset synchronizer releases must read 0x0000_0001, and so must every
       later read until ``rst_n`` rises. With the core running and the read toggle at rest at 1,
       a counter read and a ``GROUP_ENABLE`` write in that first cycle must return the counter's
       own value within 12 ``pclk`` cycles and reach the core.
     -
     -
   * - silent_group
     - ``+test=silent_group``
     - Group 7 sends nothing while groups 0 to 6 send ten bunches within about 100 cycles. Each
       frame must carry missing bit 7 and leave within 3,072 + 100 cycles of its opening word.
       Then group 7 sends a bunch late, after the next bunch was opened, and a hit of that next
       bunch about 1,900 cycles after its own last word, which must be stored.
     -
     -
   * - small_frames
     - ``+test=small_frames``
     - With ``frame_ready`` 0, 16 bunches of two far hits in group 0, then up to 32 random
       bunches of 0 to 12 hits with near and far codes, each set complete before
       ``frame_ready`` rises. From the first word to the last, ``frame_valid`` must stay 1.
     -
     - ``two_word_frames``, ``random_frames``

The register block alone has a testbench of its own, tb/evb_apb_cdc_tb.sv, run as ``apb_cdc`` by
``make bench``. It may reach inside its instance, and it holds the first stage of the lost
level's synchronizer one ``pclk`` edge late. A ``FRAMES_SENT`` read that a core reset overlaps,
right after a read of another counter, must end with ``pslverr`` or a value that
``FRAMES_SENT`` held, and ``STATUS`` bit 1 must not fall before an update that the reset dropped
has reached the core copy. The four runs above and ``apb_cdc`` run in ``make bench`` and
``make ci``, but not in sign-off, whose bench holds twelve runs at most.

Results
-------

Against the RTL of commit 81695b2 and the testbench of commit 84d9962 in the open simulator
(Verilator), by ``make bench``. Every run passes, and ``apb_cdc`` passes as well:

.. list-table::
   :header-rows: 1
   :widths: 18 10 48 24

   * - run
     - result
     - figures
     - cycles
   * - workload
     - pass
     - ``hits_per_cycle`` 2.005, ``words_per_cycle`` 1.000
     - 5,328
   * - latency
     - pass
     - ``latency_cycles`` 9
     - 1,635
   * - random
     - pass
     -
     - 7,829
   * - core_reset
     - pass
     -
     - 28,932
   * - apb_reset
     - pass
     -
     - 11,078
   * - enable
     - pass
     -
     - 9,949
   * - lost_eob
     - pass
     -
     - 20,151
   * - one_page
     - pass
     -
     - 31,098
   * - capacity
     - pass
     - ``store_hits_at_overflow`` 4096, ``fill_hits_per_cycle`` 1.999
     - 13,404
   * - backlog
     - pass
     - ``store_hits_at_wait`` 4032
     - 18,327
   * - equal_address
     - pass
     -
     - 1,353
   * - truncation
     - pass
     -
     - 9,096
   * - apb_reset_first
     - pass
     -
     - 2,449
   * - silent_group
     - pass
     -
     - 7,975
   * - small_frames
     - pass
     - ``two_word_frames`` 32 words in 32 cycles, ``random_frames`` 111 words in 111 cycles
     - 2,133

The ``backlog`` run first failed against an earlier text of the Interface document, which
bounded a group at 32 bunches ahead of the oldest bunch not yet sent. The block counts the window
from the oldest slot not yet freed, as the specification plans, and its readout takes small
complete bunches out of the store ahead of their frames, so a group stood 37 bunches ahead with
the output stopped. The document now states the read-ahead (at most 9 bunches), and the run, with
40 bunches queued, checks 32 to 40.

The short core resets of the ``apb_reset`` run first failed against RTL that passed the core
reset to ``pclk`` through a synchronizer of the reset alone. Two reads of ``HITS_STORED`` across
a pulse that no ``pclk`` edge saw returned the snapshot of the ``WORDS_DISCARDED`` read before
them, without ``pslverr``:

.. code-block:: text

   BENCH FAIL apb_reset: short reset 6 (12.5 ns, 13.56 ns after pclk): counter read of 010
   returns 3, but the counter held 14 or 0 during the access

Pulse 9 (5 ns) failed the same way. The configuration came back within 334 ns every time, so no
``cg_ready`` hung and no wrong configuration was kept, and no ``pready`` hung. The reset had
cleared the core's side of the read toggle, so a request of even parity was taken as already
answered. With the lost level of the specification (section Clocks, resets and modes) every read
across a pulse ends with ``pslverr``, and ``cg_ready`` is back within 439 ns against the bound of
8 ``pclk`` and 8 ``clk`` cycles (500 ns).

The blind receiver failed every run at the first header before the frame words had a type
field, for example
``BENCH FAIL core_reset: blind receiver after 0 frames: word 1f3afa700ea967fd has type 00``,
because bits 63:62 of a header were bunch ID bits. With its failures set aside, the ``core_reset``
run counted 24 cut frames and no whole one after the cut at the third word. With the type field
in place it finds every frame in every run, and in ``core_reset`` the one cut frame and the six
frames behind it.

The ``lost_eob`` run failed on the RTL of commit 33ea18b:
``BENCH FAIL lost_eob: bunch 2652: partial flag 0, expected 1``. The reference model flags the
first bunch of its case as partial, since every group's first word after the core reset lands in
it, but the sequencer did not set header bit 14 then. Commit 6ae4eab added the flag, and the run
passes in the table above.

The wait check of the ``enable`` run was seen to fail on a mutant of the arbiter that lets a
group open a slot before its first word while another group has had its own (the term
``~(joining[g] & any_settled)`` removed from ``want_open``), which the run passed without the
check. The check passes in the four-state simulator as well (``make -f tb/bench.mk bench-sim`` with
``BENCH_RUNS=enable``, 9,953 cycles). It fails on the mutant thus:

.. code-block:: text

   BENCH FAIL enable: group 7 before its first word: after 200 cycles with no bunch in flight its
   words of the sent bunch were all taken

The link stall and the phase at 25% of the ``backlog`` run failed on the RTL before hits could
wait for pages, with ``HITS_OVERFLOW`` at 336 after the stall and at 1,106 after the phase at
25%. Without those two counter checks, the frame check failed on a bunch that kept 62 of its 256
hits. The bunches of eight hits passed then as well, because the slot window stops the groups
with at most 41 such bunches, one page each, in the store. The store now waits with 4,032 hits
stored, where it held 4,128 before and dropped the rest.

The twelve runs of sign-off's bench take about 6 s together in the open simulator (after a build
of about 60 s) and about 15 s in the four-state simulator, and the sixteen runs of ``make bench``
14 s in the run above. The latency of 9 cycles counts the edges from the
transfer of the last EOB marker to the edge that puts the header on ``frame_data``.

Coverage and mutants
--------------------

Sign-off measures how much of the RTL the twelve runs reach, and which small faults in it they
catch. Both checks build the testbench in Verilator and run all twelve runs:

.. code-block:: sh

   signoff run signoff/evb.toml --only coverage --out build/cov/signoff_cov
   signoff run signoff/evb.toml --only mutants --out build/cov/signoff_mut

The coverage check asks for 90% of the lines and 90% of the branches. The mutant check draws 30
mutants over the whole RTL and 20 more in control logic, and asks that 26 and 14 of them make a
run fail. ``coverage/uncovered.txt`` and ``mutants/mutants.csv`` in the output folders list what
was not reached and each mutant with the run that caught it.

The figures below come from sign-off 1.6d on the RTL of commit 6782cd0, with the testbench
before and after the lane races of the ``one_page`` run:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - before
     - after
   * - lines
     - 1,046 of 1,055 (99.1%)
     - 1,054 of 1,055 (99.9%)
   * - branches
     - 484 of 492 (98.4%)
     - 490 of 492 (99.6%)
   * - mutants caught, overall
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - survivors
     - 4 and 28
     - 4
   * - time of the coverage check
     - 43 s
     - 50 s
   * - time of the mutant check
     - 193 s
     - 240 s

Before the lane races, the allocator's move of a bunch half to a page inside its chain was never
reached: the fetch of that page's successor (``rtl/evb_alloc.v`` lines 653 to 659), the
assertions on it, the entry update in a cycle that only fetches, and the margin's stop at 31.
Mutant 28 stood there, ``fetched[1] = link[fetch_page[1]]`` (line 510) with the index constant
inverted, so that half 1 takes the successor of half 0's page. The halves of a bunch were
believed never to stand more than a page apart, but the path can be reached at the ports.

The lane choice sends a hit to the lagging half of its bunch, and when two bunches lag on the
same lane, the one with the larger margin takes it and the other hit goes to its leading half.
A bunch at the truncation limit still takes part in that choice, but its hits are dropped, so
its lag and margin stay as they are. The ``one_page`` run holds such a bunch with group 0 and
races a newer bunch of group 1 against it. The newer bunch loses until its margin is one more
than the held one's, is then filled to the limit and held in turn, and each rung of the ladder
adds one to the margin. A margin of 17, with the lagging half on a page boundary, moves that half
to a page inside its chain. The margin stops at 31, so a bunch raced against a held margin of 31
loses every time, and its halves drift apart without bound (41 hits in the run). Every frame is
still whole. With mutant 28, the ``one_page`` run now fails on padding bits that are not 0.

Two branches are still not reached:

- ``rtl/evb_alloc.v`` line 273, the lane choice for lane 1 without lane 0. The arbiter raises
  lane 1 only for a second grant, which needs a first one, so the case cannot occur.
- ``rtl/evb_reset_sync.v`` line 25, the bypass of the reset synchronizer in test mode. The
  testbench holds ``test_mode`` at 0, and the Interface document gives no behavior for it.

Mutant 4 survives and is equivalent. It inverts bit 60 of the constant in
``out_payload <= header_phase ? {41'd0, header_head[46:0]} : queue_head[87:0];``
(``rtl/evb_sequencer.v`` line 394), so a header sets bit 60 of ``seq_hits``, which is row bit 6
of the third hit. The same load, under the same condition, sets ``seq_header``, and the compressor
reads a header only from ``seq_header_word`` (bits 46:0). What it forms from the hit field of a
header is dropped: ``input_vec`` takes the header word, the previous hits of the groups load only
outside a header, and ``code_near`` and ``code_used`` count only while ``code_header`` is 0. No
port can show the bit. Sign-off's proof of this did not end within its time, so the mutant counts
as a survivor.

On the RTL and testbench of commit 33ea18b, which carry the second review's changes (the type field,
the lost-configuration level, the slot timeout, the ``partial`` flag and the wait for free
pages), the same checks read 1,094 of 1,095 lines (99.9%) and 508 of 510 branches (99.6%), with
the same line and branches left open, and 29 of 30 and 20 of 20 mutants caught, in 69 s and
286 s. The draw moved with the changed text, so mutant 4 above is no longer drawn.

On the RTL whose allocator entries form their own write positions (commit b390c12), base layout
13's sign-off read 1,081 of 1,082 lines (99.9%) and 495 of 498 branches (99.4%), and 29 of 30 and
20 of 20 mutants caught. The new open branch is the hold case of an entry's control fields
(``rtl/evb_alloc.v`` line 587): their clock gate now opens only for an update or a clear, so the
case cannot be reached. The survivor of that draw is the mutant at ``rtl/evb_sequencer.v`` line
246 that the next paragraph explains.

Mutant 7 of that draw survives and is equivalent at the ports. It holds the parity of the odd
word of each read pair at 0 in ``word_error`` (``rtl/evb_sequencer.v`` line 246), so a parity
fault in those words would not be counted in ``CHECK_ERRORS``. The allocator writes every stored
word with even parity, a word is read only after it is written, and the testbench cannot reach
inside the memories to corrupt one, so no run can show the change. The check exists for faults
in the memories themselves, which no run models.

Reference model
---------------

``model/evb_model.py`` takes the word streams of the eight groups (each word with the idle
cycles before it) and the register settings, and returns the expected frames in arrival order
(bunch ID, multiset of hits, hit count, missing mask, truncated, overflow and partial flags) and
the counters. It applies the slot rules of the Interface document literally, in the order that the
gaps give, so directed streams must leave enough idle cycles that the block sees the same order.
Every group starts out joining, as after a core reset, and the first word of a joining group that
lands in a bunch (a hit or EOB marker of the slot's bunch, or the word that opens the slot) sets
the bunch's partial flag and ends the joining. A group's words of passed bunches do not end it.
It takes the page store as ideally packed and flags overflow only where even such a store is
full. Its encoder codes hits in a given order, and its decoder checks the word types, the header,
the codes, the length, the padding and the CRC. The testbench uses it for the ``lost_eob`` case and for
the decoder self-test below. It applies the ``partial`` flag but not the timeout of a group
left alone. The streams of the ``lost_eob`` case leave no group alone for that long.

What is not checked
-------------------

- Whether outputs come from registers, and whether ``cg_ready`` or ``frame_valid`` depend on
  ``cg_valid`` or ``frame_ready`` in the same cycle. The testbench changes its inputs and
  samples the outputs at the same falling edge, so it cannot see such a path.
- Counter wrap at 32 bits, which would take too many cycles.
- Which of two hits taken in one cycle is dropped at the truncation limit, since the Interface
  document leaves it open. Only that each group keeps its first hits is checked.
- Which bunches survive a core reset or an enable, and with which hits, beyond the allowances
  above. A group that is enabled while it stands ahead of the others is not tried: the
  ``enable`` run holds each word of a disabled group until another group has opened its bunch.
- The timeout of a group whose slot the model does not know: after a core reset until its first
  word, and after an enable window in which it sent words or a bunch opened. No run leaves such
  a group silent at an opened slot for 2,049 cycles.
- The upper end of the timeout window, other than once in the ``lost_eob`` run. Elsewhere the
  model only closes a slot 3,137 edges after the group's last word.
- Which words of a disabled group were still in its FIFO at the disable. The ports do not show
  it, so ``WORDS_DISCARDED`` is checked as a range.
- ``STATUS`` right after an event. Bit 0 may read 0 for a few ``pclk`` cycles after ``rst_n``
  falls, and bit 1 may read 1 for a few cycles after ``cg_ready`` has risen, because both cross
  a synchronizer. The testbench waits four ``pclk`` cycles for bit 0 and up to 8 ``pclk`` and
  4 ``clk`` cycles for bit 1.
- Whether the lane races reach the allocator's move to a page inside a chain. The ports do not
  show it, so only coverage tells (see Coverage and mutants).
- The store capacity while the halves of a bunch stand far apart. A half that runs ahead takes
  pages whose other half stays empty until the lagging half catches up, so fewer hits than the
  3,072 of the specification (section Page store) may fit before the first overflow.
- A synchronizer stage that resolves a cycle late, other than the lost level's first stage in
  ``apb_cdc``. The simulators settle every stage at its edge, so the short core resets of the
  ``apb_reset`` run cover the phases of a pulse against ``pclk`` but not metastability. The
  specification counts that cycle outside the bound on ``cg_ready``.
- The number of hits that the store holds when hits start to wait. The ``backlog`` run reports
  it as ``store_hits_at_wait`` but checks no limit, since the specification gives none. At
  4,032 it lies above the 3,072 hits that the store is sure to hold before the first overflow.
- A second core reset that comes within about 100 ns of the APB side seeing the first one's
  lost-configuration level fall. The core can then clear the second level on the first
  acknowledge, and the APB side may miss it. Reasoning says that the toggle parity comes back
  in step, and a sweep of gaps from 20 to 660 ns passed, but no run checks it and there is no
  proof.
- The timeout, the ``partial`` flag and the wait for free pages in the protocol models, which
  were written before these rules and leave them out.
- Scan shift mode, which the testbench never enters.

Testbench self-test
-------------------

The checks of the testbench are shown to fail on bad input by the modes below, which
``make -f tb/bench.mk bench-selftest`` runs together with the reference model's own self-test.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - plusargs
     - must give
   * - ``+test=decoder``
     - pass: the 40 frames of ``tests/cases/model_frames.hex``, encoded by the reference model,
       decode to the model's hits in the model's order
   * - ``+test=decoder +inject=crc``
     - fail on the CRC of model frame 2
   * - ``+test=latency +inject=crc``
     - fail on the CRC: bit 0 of the third frame is flipped as it arrives
   * - ``+test=latency +inject=hit``
     - fail on a hit that was not sent: the third frame's first hit is changed after its CRC
       has passed
   * - ``+test=workload +inject=gap``
     - fail on a gap word: one valid cycle inside the ``words_per_cycle`` window is hidden
   * - ``+test=latency +inject=bx``
     - fail on ``bx``: the third frame's value is moved by 2048
   * - ``+test=one_page +inject=kept``
     - fail on the hit count: one hit fewer is counted as kept in the third frame checked
       against limits written during its bunch
   * - ``+test=decoder +inject=type``
     - fail on the word type: the last word of model frame 2 is marked as a payload word
   * - ``+test=latency +inject=type``
     - fail in the blind receiver: the type bits of the third header are cleared on their way to
       it

The reference model checks itself with ``python3 model/evb_model.py selftest``: the CRC of
``123456789`` is 0x29B1, a reference bunch codes to 1,080 bits in 19 words, 300 random frames
encode and decode, every single flipped bit is caught, type bits included, and its bunch
alignment and partial flags give the hand results of a few small cases.

Running it
----------

You need Verilator, Python 3, and ``PDK_ROOT`` pointing at the PDK. The testbench reads the
RTL files that ``rtl/files.f`` lists, and the cell and page memory models of the PDK in place
(``sky130_fd_sc_hd.v`` with ``primitives.v``, ``-DFUNCTIONAL -DUNIT_DELAY=``, and
``sky130_sram_2kbyte_1rw1r_32x512_8.v``). From the repository root:

.. code-block:: sh

   make -f tb/bench.mk bench            # all runs, their verdicts and figures
   make -f tb/bench.mk bench-sim        # the same in the team's simulator
   make -f tb/bench.mk bench-selftest   # the testbench's own checks must fail on bad input
   make -f tb/bench.mk bench-cases      # writes tests/cases again from the reference model

Logs go to ``build/tb/NAME.log``. To repeat one run, call
``build/tb/verilator/Vevb_tb +test=NAME +period_ns=12.5``. The simulator's command line is kept
with the other tool files (see ``tools/README.rst``). The page memory model prints a line for
every access, so most of a log is memory traffic: ``grep -v 'Reading\|Writing'`` leaves the
testbench's own messages.
