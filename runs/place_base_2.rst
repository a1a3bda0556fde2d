Base outline, placement after the first timing round
====================================================

The paths of the first placement (runs/place_base_1.rst) were fixed in the RTL in two parts,
each measured by synthesis, placement through detailed placement and timing at ss_100C_1v60 with
ideal clocks and placement parasitics, as in the first run.

- Commit 7a5306a: FIFO head buffers beside the arbiter returned as credits, a registered
  hand-over from the sequencer to the compressor, separate coding and packing stages, a flatter
  compare and grant in the arbiter.
- Commit e72cc7e: the allocation loop restructured (split slot decode, per-entry flags and next
  page, registered free-page candidates and count, both lane choices decided before the swap).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (4213e24)
     - 7a5306a
     - e72cc7e
   * - cells (synthesis)
     - 47,946
     - 50,061
     - 54,508
   * - worst setup slack (ns)
     - -5.75
     - -5.76
     - -5.63
   * - total negative slack (ns)
     - -12,699
     - -8,712
     - -1,201
   * - worst hold slack (ns)
     - 0.37
     - 0.33
     - 0.33
   * - bench latency (cycles)
     - 6
     - 9
     - 9

Worst setup slack into each unit at e72cc7e::

  u_arbiter.g_head[0].first[19]/D       arrival 17.27  required 11.64  slack -5.63
  u_alloc.request_hit[43]/D             arrival 16.94  required 11.57  slack -5.37
  u_compressor.code_vec[86]/D           arrival 14.44  required 11.43  slack -3.01
  u_sequencer.slot_pointer[5]/D         arrival 12.00  required 11.44  slack -0.56
  u_join.bx_table[379]/D                                               slack +1.18
  g_group[2].u_ingress.ready/D                                         slack +3.74

The total negative slack fell by a factor of ten, and the FIFOs, join and sequencer are close to
met. The worst paths now start at the arbiter's head buffers: the bunch-ID compare, the grant,
the pop and the reload of the head buffers in one cycle, and the lane bus into the allocator's
request registers. About 4 ns of each is a chain of repair inverters on high-fanout grant and
pop nets that spread between the north band and the center. The compressor's near/far decision
still maps small compares onto adder cells.

Placement varied by about 1.5 ns in worst slack between nearly equal netlists in these runs, so
single-run figures of a unit are rough. The latency table of the specification now has no spare
cycle (11 of 11 budgeted, 9 measured), so later fixes on the EOB-to-header path cannot add a
register.

Second round
------------

Commit 251aa70
took the arbiter's head-buffer loop and the compressor's near/far decision further, and fenced
the head buffers at the top of the center column.

.. list-table::
   :header-rows: 1

   * - figure
     - e72cc7e
     - head buffers by pointer, fence
   * - cells (synthesis)
     - 54,508
     - 54,969
   * - worst setup slack (ns)
     - -5.63
     - -3.20
   * - total negative slack (ns)
     - -1,201
     - -560
   * - worst hold slack (ns)
     - 0.33
     - 0.37
   * - utilization after detailed placement
     - -
     - 45.57%

Per unit, in the engineering runs of this round: arbiter -3.20 (70 endpoints failing), allocator
-2.51 (787), sequencer -1.89 (28), compressor -1.05 (24). The arbiter's worst path now crosses
the 32-entry slot table read, whose flops spread over the cluster, and the sequencer's path goes
through the allocator's entry read and back. Both are mostly wire. A fence around the whole
arbiter pushed utilization past the floorplan check's 47% in one run and was dropped.
