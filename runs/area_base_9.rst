Cell area of base layout 9
==========================

The synthesized netlist (``build/synth/evb.v``) holds 55,878 cells with 518,539 um2. The routed
base layout 9 of the fourth full sign-off run holds 103,896 cells with 921,737 um2 with its taps
left out (``cell_area_um2`` in sign-off), 1.78 times as much, and 972,733 um2 with its 40,758
taps. The growth of 403,198 um2 is accounted for below by kind of cell, by flow step and by unit.
The figures come from ``scripts/cell_area.py``, run on the netlist alone and on the DEFs that the
flow wrote after global placement (``3_3_place_gp.def``), after placement repair
(``3_place.def``), after the clock tree and its repair (``4_cts.def``) and after routing
(``6_final.def``)::

  lef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef
  python3 scripts/cell_area.py --def build/layout/base/results/sky130hd/evb/base/6_final.def \
      --lef $lef/sky130_fd_sc_hd.lef --lef $lef/sky130_ef_sc_hd.lef \
      --lef build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
      --netlist build/synth/evb.v --by-unit --top-nets 15 --json build/area/6_final.json

Without ``--def`` the script attributes the netlist alone. Each run takes 4 to 13 s. The outputs
and JSON files are in ``build/area``.

Kinds of cells
--------------

A layout instance whose name is in the netlist is synthesized logic. It either keeps its master,
sits on the scan twin of its flop (``dfxtp``, ``dfrtp``, ``dfstp`` and so on to ``sdf*``, at any
drive), or has another master after a resize or swap. Every other instance is sorted by the
prefix of its name. The four DEFs hold these prefixes and no others:

.. list-table::
   :header-rows: 1

   * - kind
     - prefixes
   * - logic rebuilt by the timing repair
     - ``remap``
   * - design repair buffers (slew, capacitance, wire length)
     - ``load_slew``, ``max_cap``, ``max_length``, ``wire``
   * - setup repair buffers and inverter pairs
     - ``rebuffer``
   * - hold buffers
     - ``hold``
   * - antenna diodes and buffers
     - ``ANTENNA_``, ``antbuf``, ``antload``
   * - port buffers
     - ``input``, ``output``
   * - clock tree
     - ``clkbuf_``, ``clkbuf_leaf_``
   * - scan chain ends
     - ``scan_out_gate_``, ``scan_out_buffer_``
   * - tie cells split per load
     - the load's name with a number added, on ``conb_1``
   * - taps, fill
     - ``TAP_TAPCELL_ROW_``, ``FILLER_``

The script also knows ``split``, ``clone``, ``clkload`` and ``clkinv``, which the flow can write.
A name that matches no kind is printed as a separate kind, and the run fails when more than five
instances have one. Note that the synthesized register ``hold_register`` starts with a repair
prefix, so names are looked up in the netlist first.

.. list-table:: Instances by kind (count, um2)
   :header-rows: 1

   * - kind
     - global placement
     -
     - placement repair
     -
     - clock tree
     -
     - routed
     -
   * - synthesized, same master
     - 40,455
     - 265,829
     - 29,231
     - 195,506
     - 27,325
     - 182,067
     - 27,546
     - 183,711
   * - synthesized, scan swap
     - 9,659
     - 270,029
     - 9,659
     - 273,360
     - 9,659
     - 273,709
     - 9,659
     - 273,821
   * - synthesized, resized or swapped
     - 4,934
     - 49,939
     - 9,011
     - 68,688
     - 9,306
     - 73,457
     - 9,085
     - 70,849
   * - rebuilt logic
     - 0
     - 0
     - 15,365
     - 82,372
     - 15,341
     - 89,352
     - 15,341
     - 90,049
   * - design repair buffers
     - 0
     - 0
     - 14,096
     - 115,876
     - 13,272
     - 110,836
     - 13,973
     - 117,740
   * - setup repair buffers
     - 1,021
     - 5,548
     - 16,715
     - 98,439
     - 18,089
     - 110,641
     - 18,089
     - 113,390
   * - hold buffers
     - 0
     - 0
     - 0
     - 0
     - 1,896
     - 12,058
     - 5,263
     - 28,942
   * - clock tree
     - 0
     - 0
     - 0
     - 0
     - 4,042
     - 37,358
     - 4,042
     - 37,437
   * - antenna diodes and buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 429
     - 3,575
   * - port buffers
     - 409
     - 1,937
     - 409
     - 1,937
     - 409
     - 1,937
     - 409
     - 1,937
   * - tie cells and scan chain ends
     - 60
     - 275
     - 60
     - 275
     - 60
     - 288
     - 60
     - 285
   * - cells less taps
     - 56,538
     - 593,557
     - 94,546
     - 836,453
     - 99,399
     - 891,703
     - 103,896
     - 921,737
   * - taps
     - 40,758
     - 50,996
     - 40,758
     - 50,996
     - 40,758
     - 50,996
     - 40,758
     - 50,996

Fill (299,501 cells, 2,040,530 um2) and the eight memories are left out. The layout no longer
holds 9,588 synthesized cells with 68,884 um2. Of these, 1,453 are buffers and inverters that the
repairs took out, and 8,135 are other cells, nearly all in cones that the timing repair rebuilt.
The rebuilt logic therefore adds 31,877 um2 net. The scan swap adds 60,745 um2 at the same drive,
and resizes add another 17,982 um2.

Growth by step
--------------

The placer prints the movable cell area at each legalization, and these figures agree with the
script's cells less taps at the DEF stages.

.. list-table::
   :header-rows: 1

   * - step
     - log
     - cells less taps after it (um2)
     - added (um2)
     - share of growth
   * - synthesis
     -
     - 518,539
     -
     -
   * - floorplan repair, scan swap, port buffers
     - 2_1, 3_3
     - 593,557
     - +75,018
     - 18.6%
   * - design repair at placement
     - 3_4
     - 696,129
     - +102,572
     - 25.4%
   * - setup repair after detailed placement
     - 3_5
     - 836,453
     - +140,325
     - 34.8%
   * - clock tree
     - 4_1
     - 873,753
     - +37,300
     - 9.3%
   * - setup and hold repair after the tree
     - 4_1
     - 891,703
     - +17,950
     - 4.5%
   * - design, setup and hold repair at global routing
     - 5_1
     - 910,535
     - +18,832
     - 4.7%
   * - antenna repair and repair on the routed wires
     - 5_1, 5_2
     - 921,737
     - +11,202
     - 2.8%

The floorplan stage already repairs setup on wire-load estimates. It took out 820 synthesized
buffers, inserted 1,021 and sized 4,448 cells up, which with the scan swap makes the first step.
The two repairs at placement add 242,897 um2, 60% of the growth. The stage logs
(``build/layout/base/logs/sky130hd/evb/base``) give their summaries::

  2_1_floorplan.log
  [INFO RSZ-0059] Removed 820 buffers.
  [INFO RSZ-0040] Inserted 1021 buffers.
  [INFO RSZ-0051] Resized 4448 instances: 4448 up, 0 up match, 0 down, 0 VT

  3_4_place_resized.log
  [INFO RSZ-0034] Found 13670 slew violations.
  [INFO RSZ-0036] Found 2277 capacitance violations.
  [INFO RSZ-0039] Resized 4789 instances.
  [INFO RSZ-0038] Inserted 17015 buffers in 12054 nets.

  3_5_place_dp.log
  [INFO RSZ-0094] Found 3774 endpoints with setup violations.
  [INFO RSZ-0059] Removed 5028 buffers.
  [INFO RSZ-0040] Inserted 21368 buffers.
  [INFO RSZ-0051] Resized 60557 instances: 43772 up, 0 up match, 16785 down, 0 VT
  [INFO DPL-0007] Movable instances area: 836453.48 um^2
  worst slack max 0.80

  4_1_cts.log
  [INFO CTS-0018]     Created 3957 clock buffers.
  [INFO CTS-0018]     Created 85 clock buffers.
  [INFO RSZ-0059] Removed 2151 buffers.
  [INFO RSZ-0040] Inserted 3799 buffers.
  [INFO RSZ-0051] Resized 17675 instances: 12021 up, 0 up match, 5654 down, 0 VT
  [INFO RSZ-0046] Found 1609 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1787 hold buffers.
  [INFO RSZ-0032] Inserted 109 hold buffers.

  5_1_grt.log
  [INFO RSZ-0038] Inserted 226 buffers in 205 nets.
  [INFO RSZ-0040] Inserted 197 buffers.
  [INFO RSZ-0046] Found 315 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3365 hold buffers.

  5_2_route.log
  worst slack max 0.42
  worst slack min 0.06

The design repair works against the 0.5 ns transition limit of the constraints less the 20% of
``SLEW_MARGIN`` and ``CAP_MARGIN``, so at 0.4 ns at the slow corner. The setup repair after
detailed placement aims at a model of sign-off that doubles the coupling capacitance, takes a
share of 1.15 on late data and, in this step, counted late port delays up to 30% longer. Against
that model it started from 3,774 failing endpoints and a worst slack of -7.99 ns, and it also
rebuilt 11,760 cones of logic. On the routed layout the timer of the flow still reads +0.42 ns,
where sign-off reads +1.91 ns at ss_100C_1v60. The counts of the logs and of the DEFs differ,
because the setup repair removes buffers of the design repair and rebuilds cones around them.

The hold repair after the tree found 1,609 endpoints under the 0.1 ns margin of
``HOLD_SLACK_MARGIN``, and the log counts 767 of them as meeting hold and missing the margin
alone. At global routing 306 of 315 endpoints missed only the margin, and 3,365 hold buffers were
inserted for them. The log notes that the model of the repair already holds what switching
neighbours take from hold slack, and the margin is paid on top of it. Sign-off reads +0.113 ns of
hold slack at ff_n40C_1v95.

Growth by unit
--------------

Registers, clock gates and the memories carry their unit in their instance name. The output
register is the set of registers that drive ``frame_*`` through buffers alone. An unnamed cell
(synthesized or rebuilt logic, tie cells) takes the unit of the named cells that its output cone
reaches first. The script walks back from the named cells, the memories and the output ports one
gate level at a time, and a cell takes the unit that most of its loads hold at the first level
where any load has one, with ties going to the unit listed first. A buffer, diode or port buffer
that the flow inserted takes the unit of the original driver of its net, found back through
inserted buffers. It goes to scan instead when every load behind it is a scan data or scan enable
input, and a buffer driven by a scan or clock port goes to scan or the clock tree.

.. list-table:: Cells by unit (count, um2), memories left out
   :header-rows: 1

   * - unit
     - synthesized
     -
     - routed
     -
     - growth
   * - ``u_alloc``
     - 27,907
     - 241,762
     - 48,658
     - 408,678
     - 1.69
   * - ``u_arbiter``
     - 9,896
     - 87,869
     - 16,340
     - 146,581
     - 1.67
   * - ``u_join``
     - 1,150
     - 14,583
     - 1,568
     - 20,431
     - 1.40
   * - ``u_sequencer``
     - 8,513
     - 79,038
     - 14,035
     - 128,137
     - 1.62
   * - ``u_compressor``
     - 5,258
     - 47,531
     - 7,582
     - 64,817
     - 1.36
   * - ``u_bunch_counter``
     - 50
     - 517
     - 84
     - 910
     - 1.76
   * - ``u_apb_regs``
     - 1,445
     - 19,002
     - 2,198
     - 28,138
     - 1.48
   * - ``g_group[0..7].u_ingress``, all eight
     - 1,152
     - 20,268
     - 2,647
     - 35,814
     - 1.77
   * - ``g_page[*]``
     - 274
     - 5,193
     - 1,685
     - 19,716
     - 3.80
   * - output register
     - 214
     - 2,583
     - 577
     - 4,974
     - 1.93
   * - reset synchronizers
     - 4
     - 100
     - 13
     - 184
     - 1.84
   * - scan
     - 8
     - 30
     - 4,450
     - 25,812
     -
   * - clock tree
     - 0
     - 0
     - 4,048
     - 37,452
     -
   * - other (``hold_register`` and its cone)
     - 7
     - 64
     - 11
     - 93
     - 1.45
   * - taps
     - 0
     - 0
     - 40,758
     - 50,996
     -
   * - total
     - 55,878
     - 518,539
     - 144,654
     - 972,733
     - 1.88

Each ingress unit holds 141 to 149 synthesized cells (2,519 to 2,565 um2) and 272 to 445 routed
cells (4,056 to 5,234 um2, group 1 the largest). A FIFO's read multiplexer feeds the arbiter's head
buffers, so the rule counts it with ``u_arbiter``. The core reset net, with most of its loads in
the allocator, counts with ``u_alloc``.

The allocator takes 166,916 um2 of the growth (41%), the arbiter 58,711 and the sequencer 49,098.
Its routed area splits into 293,306 um2 of logic, 55,934 of design repair buffers, 55,214 of setup
repair buffers, 2,805 of hold buffers and 1,419 of antenna cells. The scan unit holds the buffer
tree of ``scan_en`` and 2,594 hold buffers (13,020 um2) on nets that lead only to scan data
inputs, which is 45% of the hold buffer area. After the tree the flow frees ``scan_en``, so that
shift paths get hold repair.
The unit of the memories grows most in proportion, from the buffers on the read data that the
memories drive.

Nets with the most repair buffers
---------------------------------

Repair buffers (design, setup, hold and antenna) were traced back through inserted buffers to the
original driver. The routed layout has 37,524 of them with 263,014 um2 on 17,567 drivers. The
buffering is spread thin. Of these drivers, 11,646 carry one buffer each (69,902 um2), and the 15
below carry 2,858 buffers (24,174 um2). Loads are counted in the netlist and, as "now", through
inserted buffers in the routed layout, where the buffers of the netlist have been taken out.

.. list-table::
   :header-rows: 1

   * - original driver
     - net in the netlist
     - unit
     - loads
     - now
     - buffers
     - um2
   * - port ``scan_en``
     - ``scan_en``
     - scan
     - 80
     - 9,747
     - 1,512
     - 10,489
   * - ``_053692_`` (core reset after the test bypass)
     - ``_007513_``
     - ``u_alloc``
     - 2,617
     - 2,617
     - 791
     - 8,099
   * - ``_053613_`` (APB reset after the test bypass)
     - ``_007433_``
     - ``u_apb_regs``
     - 139
     - 139
     - 69
     - 815
   * - ``u_sequencer.address_command[0]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 55
     - 517
   * - ``u_compressor.rest_bits[0]``
     - the same
     - ``u_compressor``
     - 6
     - 180
     - 53
     - 270
   * - ``u_sequencer.address_command[1]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 52
     - 479
   * - ``u_sequencer.address_command[6]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 42
     - 452
   * - ``u_sequencer.address_command[5]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 39
     - 457
   * - ``u_sequencer.tag_bunch[2][5]``
     - the same
     - ``u_sequencer``
     - 4
     - 11
     - 38
     - 348
   * - ``u_sequencer.address_command[2]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 35
     - 397
   * - ``u_sequencer.address_command[8]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 35
     - 338
   * - ``_047702_``
     - ``_001514_``
     - ``u_alloc``
     - 5
     - 95
     - 35
     - 295
   * - ``u_sequencer.address_command[3]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 34
     - 454
   * - ``u_sequencer.address_command[4]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 34
     - 429
   * - ``u_sequencer.address_command[7]``
     - the same
     - ``u_sequencer``
     - 8
     - 9
     - 34
     - 337

The buffers on ``scan_en`` are 766 design repair and 746 setup repair buffers, although sign-off
holds ``scan_en`` constant in each mode. The nine read address bits run to all eight memories,
which span 3.8 mm, and carry 360 buffers (3,860 um2).

Cause
-----

The area doubles because the repairs buffer most nets of a placement that is spread thin, and
because they aim well below what sign-off measures. Global placement leaves the cells at 21% of
the free core area on a 4.1 mm core, and the design repair then buffers 12,054 nets for
a 0.4 ns transition at the slow corner, mostly one or two buffers per net. The setup repair that
follows works against a model of sign-off that is more pessimistic by about 1.5 ns on the routed
layout (+0.42 ns against +1.91 ns), and adds more area than any other step. Together the two
placement repairs account for 60% of the growth, and all repair buffers for 263,014 um2 (65%).
The scan swap (60,745 um2, 15%) and the clock tree of small clusters (37,437 um2, 9%) make most of
the rest. The hold repair adds 28,942 um2 (7%), much of it for the hold margin alone and for
shift paths. The share of the setup repair that a model nearer sign-off, a smaller transition
margin or a denser placement would save was not measured here.

Checks
------

The script was fed a copy of ``3_3_place_gp.def`` with ten instances of an unknown prefix
(``spare_buffer_0`` to ``spare_buffer_9``, ``buf_2``) added. It listed them as the kind
``unclassified (spare_buffer)`` and failed with ``10 instances match no kind (at most 5)``. With
three such instances it listed them and passed. It also fails on a master that no LEF file holds,
a DEF without its NETS section and a netlist statement it cannot parse. Each run checks that the
netlist area, less the removed cells, plus the swaps, resizes and added kinds, closes on the
layout's cell area within 1 um2. The netlist attribution gives 55,878 cells and 518,539 um2, as
``build/synth/counts.txt`` does, and the routed figures equal the 921,737 um2 of sign-off and the
144,654 cells of the fourth full sign-off run.

The unit attribution is a rule and not a measurement of the hierarchy of the RTL. The narrow outline
was not measured.
