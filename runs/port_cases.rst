Four cases at the ports and their mends
=======================================

Four cases broke a rule of the Interface document or the requirements with legal input. Each
now has a run of its own in ``make bench``, written from the documents, which failed on the RTL
of commit 1be238b and passes on the RTL of commit 81695b2. The three top-level runs stand in
tb/evb_tb.sv; the fourth needs a synchronizer stage held late, which the top-level testbench may
not reach, so it is a testbench of ``evb_apb_regs`` alone (tb/evb_apb_cdc_tb.sv). Sign-off's
bench keeps its twelve runs, its limit, so the four runs are not part of its gate-level runs or
its mutants.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - RTL of 1be238b
     - RTL of 81695b2
   * - ``apb_reset_first``
     - ``STATUS read 1 after the APB reset, setup phase in the first pclk cycle after the
       release, returns 00000000 with pslverr 0 ... but rst_n is 0, so it must read 00000001``
     - PASS, 2,449 cycles
   * - ``silent_group``
     - ``header of bunch 701 has not left by edge 3311, 3172 cycles after its opening word at
       edge 139``
     - PASS, the ten headers leave 3,034 to 3,053 cycles after their opening words
   * - ``small_frames``
     - ``gap word at edge 492 while complete bunches wait and frame_ready is 1`` (32 words in
       47 cycles with the gap check off)
     - PASS, 32 words in 32 cycles, then 111 words of random frames in 111 cycles
   * - ``apb_cdc``
     - ``read, cfg_lost late: FRAMES_SENT read across the core reset returns 182 with pslverr 0,
       but the counter held 0``
     - PASS

Causes and mends
----------------

STATUS after an APB reset. The synchronizer that carries the core's lost level to ``pclk`` was
cleared by the APB reset, so for two edges after that reset the APB side saw a core that was not
lost, showed it in ``STATUS`` bit 0 and could start an update into it. The acknowledges, the
loaded flag and the snapshot crossed the same way, and the APB side's request toggles were
cleared by its reset while the core could still be answering them, so a request and an
acknowledge on its way could agree by chance. The five synchronizers that carry the core's state
now have no reset (``evb_sync`` with ``CLEAR`` 0), and the two request toggles keep their values
through an APB reset and are cleared only by the lost level.

A silent group. The group's quiet count restarted when it left a slot by the timeout, so each
further slot, opened long before, waited the full 2,049 to 3,072 cycles again. The count now goes
on, and each slot keeps a 2-bit age from its table write; a group closes its slot once three
prescaler steps have passed since both. Read in front of the position update, the 32-way read of
the ages cost the placement repair its closure (below), so each group's age is read a cycle
ahead into two flops and a group waits one cycle after each move.

Idle link cycles. The sequencer queued each read beat as one item per lane half, and the
compressor takes one transfer a cycle, so a frame cost a cycle for each item, and items of few
hits left a word unfilled. The queue now holds eight beats with their halves packed, and the
stream is cut into transfers of four hits across beats. Every transfer but a frame's last codes to
at least 64 bits, so the compressor emits a word in every cycle.

A counter read across a core reset. The core reset set the lost level and cleared the read
acknowledge at once, and the two crossed through separate synchronizers, so the cleared
acknowledge could arrive first and complete the read with the previous read's snapshot. The
core's acknowledges (update and snapshot) are no longer cleared by the core reset but together
with the lost level, once the APB side has acknowledged it, so a core reset changes no crossing
but the lost level.

Checks on the mended RTL
------------------------

All sixteen runs of ``make bench`` pass (10.4 s, after builds of about 30 s), and the fifteen
top-level runs pass in the four-state simulator too (``make bench-sim``, 12.1 s); the testbench's
own fault modes still fail as they must (``make bench-selftest``). The twelve runs of
sign-off's bench keep their figures but one: the ``backlog`` run's ``store_hits_at_wait`` reads
4,032 hits, where it read 3,978, since the queue of packed beats takes a bunch's hits out of the
store in fewer cycles. ``signoff run signoff/evb.toml --only lock,design,bench,mutants,coverage``
at commit 81695b2 passes: 16 of 16 bench items, lines 99.912% and branches 99.443% covered,
mutants 30 of 30 caught and 20 of 20 in control logic. The survivor of the earlier draw at
``evb_sequencer.v`` line 246 lies in code that the mend replaced.

The first layout of the mended RTL read the ages of all 32 slots through a multiplexer in front
of the position update. Its placement repair ended at -8.816 ns with 1,806 failing endpoints, the
worst at ``u_arbiter.position[16]``, on a path from ``idle_before`` through the place
multiplexer, the compare with the table write, the close and the position adder. It was stopped
in the clock tree stage. With the age read a cycle ahead the placement repair ends at +1.691 ns
(runs/signoff_base_10.rst).

What these runs do not cover
----------------------------

- The mirror case of ``apb_cdc`` holds the read acknowledge at 1 through the reset. The mended
  RTL no longer clears it there, so the case passes without testing a late stage of that
  synchronizer, whose flops the testbench does not name.
- In ``apb_reset_first`` the counter read and the write in the first cycle after an APB reset
  pass on the old RTL too, because the old core answered the cleared request before the APB side
  left its reset. Only the ``STATUS`` read fails there.
- ``silent_group`` covers a group silent from a core reset on, at one phase of the prescaler.
  ``small_frames`` uses one seed and a link that stops and then takes a word in every cycle,
  without random back-pressure.
- ``apb_cdc`` runs in ``make bench`` alone; the four-state simulator target runs the three
  top-level runs but not it.
