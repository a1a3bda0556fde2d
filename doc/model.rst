Protocol models
===============

Page ownership and bunch order are the main protocol of the event builder, so they are checked
with two Murphi models before the allocator's RTL is written. The message model follows the
words, tokens and frees that pass between the column groups, the allocator, the join and the
sequencer, in every order that the protocol allows. The pipeline model steps the allocator, the
join and the sequencer one clock cycle at a time, with their tables and the register stages of
the Specification. Both run at the smallest sizes at which requests for pages, slots and lanes
collide, and both are checked with rumur, an explicit-state checker for the Murphi language.

Running the models
------------------

``make model`` checks that rumur is installed, generates each verifier into ``build/model/``,
compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with 4 threads (set when the verifier
is generated) and a limit of 300 s. It fails when a model reports an error, leaves a cover point
unreached or runs out of time. It installs nothing and is not part of CI. On Debian you get the
checker with ``apt-get install rumur``. The log of each model (``build/model/NAME.log``) holds
the cover counts and, after a failure, the trace.

``make model`` takes about 4 minutes. ``make model-faults`` takes about 5 minutes and checks
copies of the models in which one rule is broken. The constant ``BUG_MODE`` at the top of each
model selects the broken rule, and the target writes each copy under ``build/model/faults/``.
Every case must stop with the error that the target lists for it, so a fault that passes, times
out or fails in another way fails the target.

Message model
-------------

``model/murphi/evb_messages.m`` has two column groups, two slots, three pages of four words (two
in each lane half) and bunches of up to two hits from each group. A run has at most one lost EOB
marker and at most one core reset, each at any point, so the model starts in four states:
without faults, with a lost EOB, with a core reset, and with both.

The head of a group is its next word, either a hit while the bunch may take one more or the
bunch's EOB marker. The allocator compares its bunch ID with the slot at the group's word pointer
and then opens the slot, stores the hit, passes the slot on an EOB marker, closes it on a newer
word or discards an older word. A hit may go to either lane, and a new page may be any free
page, so the result holds for every lane choice and page order. Tokens travel to the join as
messages. The sequencer reads one page per step, sends a free for each page after reading it
and a free for the slot after its last page, and the allocator takes these frees in any order.

A message that its receiver does not expect stops the check:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - message
     - unexpected when
   * - word at a group head
     - its slot is being read
   * - hit stored
     - the word in the RAM is still in use
   * - token at the join
     - the slot at the group's join pointer is not open
   * - page read
     - a word to be read was never written, belongs to another bunch, or a written word of the
       page is left unread, or the page holds no word at all
   * - page free
     - the page is already free or already being freed
   * - slot free
     - the slot is not being read

Pipeline model
--------------

``model/murphi/evb_alloc_pipeline.m`` runs one rule per clock cycle. In every cycle each group
offers nothing, a hit or an EOB marker, and once in a run one group may be disabled. Every stage
works from the registers as they stand at the start of the cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - works in cycle
     - its result is registered at edge
   * - pop stage: window, bunch-ID compare, open, pop, grant to the lane bus
     - t
     - t (lane registers, token registers)
   * - allocator: lane choice, truncation, free pages, entry, link and map update
     - t + 1
     - t + 1 (write command)
   * - write register near the macros
     -
     - t + 2
   * - macro write
     -
     - t + 3
   * - join: token of an EOB marker popped in cycle e moves the join pointer
     - e + 1
     - e + 1
   * - completion register
     - e + 2
     - e + 2
   * - sequencer: start, header, first beat address
     - e + 3
     - e + 3
   * - macro read of that beat
     -
     - e + 4
   * - page free and slot free after the last beat of a page issued in cycle r
     - r + 1
     - r + 1

The bunch table entry holds the state, the bunch ID, the head and last page, the tail page and
fill of each lane, the hit count, the lagging half and its margin. The link table and the free
map have one entry per page. The lane registers hold the granted hits in grant order (group 0
first), and the allocator chooses the write lane of each. Lane 0 takes the lowest free page of
the map and lane 1 the highest. A disable clears the group's enable and FIFO at once and puts a
leave token into its token register, and the join drops the group when that token arrives.

The sizes are two groups, two slots, two pages of four words (two beats of two lanes), up to four
hits a group in a bunch and a truncation limit of 6, so that a lane follows its chain, two lanes
of one bunch share a new page, the last free page is wanted by both lanes, and hits are
truncated. The cover points in the log show that each of these cases is reached.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - property
     - how it is checked
   * - every page is free or in exactly one chain
     - invariant over the map, the frees in flight and the chains of open slots and of the slot
       being read
   * - every accepted hit is read exactly once, in its own bunch
     - a word is read only if written, only once, and with its slot's bunch ID, no written word
       is left in a freed page, and a frame holds as many words as its hit count
   * - bunches leave in order
     - each header's bunch ID is newer than the last one, also across a core reset
   * - no read overtakes its write
     - a read never finds its word unwritten (both models) or a write to the same word still in
       the write path (pipeline model)
   * - no deadlock
     - rumur's deadlock detection, in which a state whose every step leads back to itself counts
       as a deadlock
   * - every opened bunch can complete
     - liveness: from every state a state is reachable in which all slots are free (message
       model) or the oldest slot is no longer open (pipeline model, where slots complete in ring
       order)
   * - pointers stay in the window
     - every join pointer trails its word pointer, which is at most two slots ahead of the oldest
       slot not yet freed
   * - bunch IDs stay comparable
     - the bunch ID of every open slot lies within half the range of every group's next word
   * - lane halves stay close
     - the halves of an open bunch differ by at most two words (pipeline model)

A core reset empties every slot, so the liveness property of the message model also asks that
the reset has happened, and the states before a reset are checked through the start states
without one. The message model assumes that the column groups stay within 6 bunch IDs of each
other, since they receive the same triggers. The correct protocol keeps them within 5 at these
sizes (a copy that bounds them at 4 fails, at 5 passes), so the assumption removes no state of
it and only stops a broken protocol from running away.

Results
-------

Measured with ``make model`` on this machine, with 4 threads. The times are those that the
verifiers report for the search and the liveness check. The whole target took 3 min 37 s,
generation and compilation included, and ``make model-faults`` took 4 min 39 s with all 17
cases caught.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``evb_messages``
     - pass
     - 1,202,710
     - 5,686,171
     - 94 s
   * - ``evb_alloc_pipeline``
     - pass
     - 617,751
     - 5,145,265
     - 105 s

Two variants of the pipeline model were also run from copies in ``build/model/``:

.. list-table::
   :header-rows: 1

   * - variant
     - result
     - states
     - time
   * - write path of three edges (``WRITE_EDGES: 3``)
     - pass
     - 1,504,628
     - 270 s
   * - disable applied at the join at once instead of by its token
     - pass
     - 509,412
     - 87 s

The variants were made and run as follows, with the same generation, compilation and limit
as ``make model``:

.. code-block:: sh

   sed 's/^  WRITE_EDGES: 2;/  WRITE_EDGES: 3;/' model/murphi/evb_alloc_pipeline.m \
       > build/model/write3.m
   rumur --quiet --threads 4 --output build/model/write3.c build/model/write3.m
   cc -O2 -mcx16 -pthread -o build/model/write3 build/model/write3.c
   timeout 300 build/model/write3 > build/model/write3.log

The second copy replaces ``next_token[disable] := Leave;`` by clearing ``member`` and
``join_place`` of the disabled group in the same cycle.

The first pipeline model also had ``frame_ready`` as an input. It reached 1,111,920 states in
258 s and was cut to stay clear of the limit. The first message model kept the FIFOs, the read
state of every stored word and the contents of pages waiting to be freed, and was still growing
past 48 million states after 15 minutes. Taking a group's next word as its FIFO head, dropping
words from the model once they are read and turning the ring to a canonical position brought
it to the size above.

What the models leave out
-------------------------

The message model leaves out the FIFOs, the lane choice rule (any lane is allowed), the timing
of writes and reads (a write lands when the hit is stored and a page is read in one step), the
hit queue, the flags, truncation, disable and enable, and more than one lost EOB marker or core
reset in a run. Bunch IDs are consecutive.

The pipeline model has no core reset and no lost EOB marker, so its groups stay in step and the
older and newer branches of the compare are never taken there. It leaves out enabling a group
again, the FIFO depth (a group's head is its next word), the arbiter's rotate pointer (with two
groups both requests are always granted, group 0 on bus 0), ``frame_ready`` (held at 1, so the
sequencer issues a beat every cycle), the hit queue and the compressor, the check bits, the
flags and the configuration crossing. A stalled sequencer only delays its reads and frees, which
widens every margin checked here.

Neither model checks the real sizes (8 groups, 32 slots, 128 pages of 32 words) or the bunch-ID
range of 4096.

What the Specification must state
---------------------------------

The models had to fix the following rules, and the Specification must state each of them:

#. Each group has two pointers: a word pointer at the pop stage, moved when an EOB marker is
   popped or a newer word closes the slot, and a join pointer, moved by the group's tokens.
#. A word's bunch ID is compared with its slot's as d = (word - slot) mod 4096. The word is of
   the same bunch for d = 0, newer for d = 1 to 2047 and older for d = 2048 to 4095.
#. A group whose word pointer is outside the window neither enters nor compares. Otherwise a
   group a full ring ahead compares with the entry of an older bunch and closes it.
#. A newer word closes the slot for its group, flagged missing, without being popped, and is
   compared again in the next cycle. Hits that the group already stored in that slot stay in
   its bunch and are read with it.
#. An older word is discarded, an EOB marker included, and sends no token.
#. The first word of a group in a free slot opens it, an EOB marker included. A bunch without
   hits has no page and leaves as a frame without hits.
#. When two groups find one slot free in the same cycle, the lower-numbered group opens it and
   the other waits one cycle.
#. The entry holds the lagging half and its margin. A single hit goes to the lagging half. Two
   hits of one bunch go to lane 0 (bus 0) and lane 1 (bus 1). Two hits of different bunches go
   to their lagging halves, and when both lag on the same lane, the bunch with the larger margin
   takes it, bus 0 on a tie. A bunch written on one lane in a cycle moves its margin by one word,
   and at margin 0 a write on the lagging half makes the other half lag by one.
#. The free-page candidates come from the map at the start of the cycle, so a page freed at an
   edge can be taken from the next cycle on. Two lanes of one bunch that both need a page share
   lane 0's. Lane 1's hit is dropped only when lane 0 took the same page for another bunch.
#. Truncation is decided before pages are taken, so a truncated hit never takes a page. Of two
   hits of one bunch, lane 0 is decided first. The hit count counts stored hits only, so a hit
   dropped for want of a page is not counted.
#. A page is freed at the edge after its last beat is issued, and the slot at the same edge
   after its last page. The allocator expects the freed slot to be the oldest, and the frees of
   pages and the slot may reach it in either order.
#. The sequencer starts a bunch only when the completion register is set and the oldest slot is
   still open. The completion register lags the slot by one cycle.
#. The bunch IDs of all open slots and group heads must lie within half the ID range (2048) of
   each other. The model keeps the groups within 5 bunches at its sizes, and the Specification
   must bound the spread for 32 slots and the FIFO depth.
#. The write path may take three edges from the allocator to the macro. At four a read meets
   the write of its own word, so the two edges of the Specification leave one edge of margin.
#. A disable travels the token path. With the depths of the Specification a disable applied at
   the join at once would also be safe, by one edge, so no bench run can tell the two apart.

Counterexamples and the tests they become
-----------------------------------------

Two counterexamples came up while the models were written, and the fault cases reproduce both:

- An empty bunch was sent twice. A bunch whose groups send only EOB markers starts and frees its
  slot within one cycle, while the completion register still holds the completion of the cycle
  before, so the sequencer started the same slot again and sent a second header (fault case 9 of
  the pipeline model). The sequencer therefore checks that the oldest slot is still open.
- A lag bit alone let a bunch's halves drift apart. When the hits of bunch B come on bus 1 in
  each cycle in which bunch A on bus 0 lags on the same lane, B always gets its other lane. At the
  model's sizes the halves reached three words apart, and in that pattern the difference grows
  by one word every two cycles. The margin and the rule for a contested lane (item 8 above) keep them within two words
  (fault case 8).

The fault cases of ``make model-faults`` and the first error that each one stops with:

.. list-table::
   :header-rows: 1
   :widths: 10 6 42 42

   * - model
     - case
     - broken rule
     - first error
   * - messages
     - 1
     - the map bit is left set on a taken page
     - invariant "each page is free or in exactly one chain" failed
   * - messages
     - 2
     - no bunch-ID check
     - word of another bunch
   * - messages
     - 3
     - the youngest complete slot is read first
     - bunches leave out of order
   * - messages
     - 4
     - the sequencer reads the tail page as full
     - read of an unwritten word
   * - messages
     - 5
     - an older word is held instead of discarded
     - deadlock, and with deadlock detection off, liveness property "every opened bunch can
       complete" violated
   * - messages
     - 6
     - a newer word is discarded instead of closing the slot
     - invariant "bunch IDs in flight span less than half the range" failed
   * - messages
     - 7
     - the head word is compared while outside the window
     - invariant "pointers stay in the window" failed
   * - pipeline
     - 1
     - the last free page is given to both lanes
     - invariant "each page is free or in exactly one chain" failed
   * - pipeline
     - 2
     - the window is counted from the oldest unread slot
     - word for a slot being read
   * - pipeline
     - 3
     - the write reaches the macro four edges after the allocator
     - read meets a pending write to the same word
   * - pipeline
     - 4
     - a page is freed after its first beat
     - invariant "each page is free or in exactly one chain" failed
   * - pipeline
     - 5
     - the youngest complete slot is read first
     - bunches leave out of order
   * - pipeline
     - 6
     - a hit dropped for want of a page is still counted
     - frame does not hold every accepted hit
   * - pipeline
     - 7
     - a disabled group never leaves the join
     - deadlock
   * - pipeline
     - 8
     - lag bit without its margin
     - invariant "the halves of a bunch differ by at most two words" failed
   * - pipeline
     - 9
     - the sequencer is started by the completion register alone
     - bunches leave out of order

Each counterexample should become a bench test. Where a run of the Verification document
already covers it, that run is named:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - counterexample
     - test
   * - empty bunch sent twice (pipeline 9)
     - ``tests/cases/empty_bunches``: bunches in which every group sends only its EOB marker,
       back to back and after a bunch with hits, one frame each
   * - halves drift apart (pipeline 8)
     - ``tests/cases/lag_pattern``: two groups on two bunches, the second sending in every
       cycle in which the first lags on lane 0, then the ``capacity`` check of stored hits
   * - last free page to both lanes (pipeline 1)
     - the ``one_page`` run
   * - window from the oldest unread slot (pipeline 2)
     - the ``backlog`` run
   * - write path too deep (pipeline 3)
     - ``tests/cases/hit_then_eob``: a lone bunch whose last hit is followed at once by the EOB
       marker of the same group, with the read-after-write assertion of the page RAM wrapper
   * - page freed after its first beat (pipeline 4)
     - ``tests/cases/page_reuse``: two bunches that reuse one page while ``frame_ready``
       toggles between beats
   * - dropped hit counted (pipeline 6)
     - the ``one_page`` run, which compares the hit count of the header with the hits received
   * - disabled group never leaves (pipeline 7)
     - the ``enable`` run
   * - youngest slot read first (messages 3, pipeline 5)
     - ``tests/cases/two_complete``: two bunches complete in the same cycle with the ring
       wrapped, so that the older one has the higher slot number
   * - compare outside the window (messages 7)
     - ``tests/cases/window_lap``: ``frame_ready`` at 0 until one group stands a full ring
       ahead with a word of a newer bunch at its head
   * - older word held, newer word discarded, no bunch-ID check (messages 5, 6, 2)
     - the ``lost_eob`` and ``core_reset`` runs, with a lost EOB marker before another group
       has opened the bunch's slot
   * - tail page read as full (messages 4)
     - ``tests/cases/odd_halves``: bunches whose halves end at different fills of their last
       page
   * - map bit left set (messages 1)
     - a check that all 128 pages are free when the block is idle, after every run
