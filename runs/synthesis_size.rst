Synthesis size against FIFO depth
=================================

The first synthesis of the full RTL gave 49,889 cells at the planned FIFO depth of 8, 43% over
the planned 35,000. The input FIFO depth is the parameter that sets size, accepted from 4 to 16,
so the RTL was synthesized at five depths with the project's synthesis script (``make synth``
with ``EVB_FIFO_DEPTH`` set), at ss_100C_1v60, from commit a30f0c5.

.. list-table::
   :header-rows: 1

   * - FIFO depth
     - cells
     - flops
     - clock gates
     - cell area (um2)
   * - 4
     - 47,946
     - 8,383
     - 96
     - 454,787
   * - 6
     - 48,690
     - 8,911
     - 128
     - 466,664
   * - 8
     - 49,889
     - 9,431
     - 160
     - 481,264
   * - 12
     - 51,357
     - 10,471
     - 224
     - 508,822
   * - 16
     - 53,605
     - 11,503
     - 288
     - 538,111

Each step of four entries costs about 1,100 cells and 520 flops over eight groups. Depth 4 comes
nearest the planned size, so ``FIFO_DEPTH`` is 4 from commit 4213e24, and all twelve bench runs
pass there (2.006 hits a cycle in, 1.000 word a cycle out).

The remaining 37% over the plan is not in the FIFOs. Per module, a hierarchical synthesis gave
the allocator about 23,500 cells, the arbiter 7,700, the sequencer 4,800, the compressor 4,800
and each FIFO 500. The allocator's bunch table with its two 32:1 entry reads maps to many small
AND-OR cells. The size stays an open item. The sign-off ceiling on synthesized cells (1.5 times
the locked 70,000) is not at risk.
