Base outline, sign-off of the reviewed RTL
==========================================

The RTL of the plan's second review (commit a3b11c0) was taken to GDS in the 4,100 um base
outline (runs/route_base_2.rst, layout 5c), and signed off in full with the configuration of
commit 4876d16::

  signoff run signoff/evb.toml --record --out build/signoff/full

The run took about 45 minutes. Its verdict was SIGNOFF FAIL with 23 checks passed and five
failed (crossings, antenna, drc, clocks, electrical), and the die goal open. Timing passed in
both modes at every corner, with a worst setup slack of +1.69 ns and a worst hold slack of
+0.129 ns, and LVS, routing, the grid, IR drop and power (125.3 mW) passed.

.. list-table::
   :header-rows: 1

   * - check
     - what it read
     - cause
     - fix
   * - crossings
     - ``u_core_reset_sync.stage2`` matches no crossing
     - the entry for the core reset into the APB clock outlived the synchronizer that the
       lost-configuration level replaced
     - entry removed (commit d0f5266)
   * - antenna
     - 8 nets, via4 into memory read address and select pins (ratio 10.67 against 6), and a
       met5 run into an APB counter step flop
     - the routed repair rerouted nets after the flow's antenna loop
     - antenna repair repeated after the routed repair (commit 67d8eef), and see layout 7
   * - electrical
     - 152 pins over 0.5 ns at ss_100C_1v60, up to 2.42 ns on ``prdata[2]``; 16 output buffers
       over their load limit, up to 132 fF
     - the kept port buffers stood 300 to 700 um from their pins, pushed out of the APB and
       output fences under the pins, and drove the pin wires as ``buf_1``
     - port buffers at their pins, in the fence that holds the pin, outputs as ``buf_4``
       (commit f30429b)
   * - clocks
     - 22 of 9,659 clock pins over 150 ps at tt_025C_1v80, 193 ps at worst, behind leaf
       buffers of the allocator's gated entry clocks
     - the routed clock repair aimed at 0.2 ns at the slow corner, and read these nets lower
       than sign-off does
     - aim lowered to 0.15 ns (commit c7a640b); not enough, see layout 7
   * - drc
     - 8 of ``ct.1_b`` (mcon longer than 0.17 um) near 2,400, 66 um, south band at the
       column's east edge; the met4 hole of the earlier layout is gone
     - not diagnosed in this session
     - open

Layout 7, with the port buffers at their pins and the antenna loop after the routed repair, was
checked in part (``--only parasitics,slack,electrical,clocks,antenna``, on a copy of the
configuration pointing at that layout). Setup and hold passed (+1.71 ns, +0.133 ns), and
electrical fell to 2 pins (a repair buffer's input at 0.79 ns). The clocks check still read 22
pins over, at up to 161 ps. The antenna check failed on 9 nets, which the router's repair had
reported as unrepairable for want of rows near the wire: 7 into pins whose neighbourhood lay
inside the APB fence, where a diode that joins no fence cannot stand, and 2 into the read select
pins of memories 0 and 1, which faced the die margin. On layout 7's routed database, dropping
the fences and repairing again left only those 2. The flow now drops the fences before global
routing, and the west pair stands 20 um off the west core edge (commit 95227e0).
