Integration
===========

The event builder ``evb`` is a hard block for the periphery of the readout chip, below the
end-of-column logic and beside the link block. It comes in two outlines. The base outline is the
frozen design. The narrow outline is the same netlist with a strip cut from its east edge by an
ECO, for the case that the bias and monitoring block takes that strip. Use the views of the
outline that the chip takes. This note says how to place the block, what its pins need, and what
its figures rest on. The ports, formats, registers and resets are in the interface document
(doc/interface.rst).

Views
-----

``make handoff`` builds the views of the base outline in ``build/handoff/base/``, and
``make handoff HANDOFF_OUTLINE=narrow HANDOFF_RESULTS=build/eco/narrow`` those of the narrow one
in ``build/handoff/narrow/``. Each view is read back once by ``scripts/handoff_check.py``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``evb.gds``
     - the layout that sign-off judged, with pins on their drawing layers and metal fill
   * - ``evb.lef``
     - abstract with signal pins, the met5 supply pins ``VDD`` and ``VSS``, and obstructions;
       shapes within 10 um of the edge as drawn, the rest of each layer closed
   * - ``evb.v``, ``evb.pg.v``
     - netlist without and with supply pins
   * - ``evb_<corner>.lib``, ``evb_<corner>.spef``
     - timing model and parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``evb_func.sdc``, ``evb_shift.sdc``
     - constraints of each mode, as sign-off judged the block
   * - ``evb_pins.csv``, ``evb_pins.rst``
     - every port with its edge, order along the edge, layer and position

Timing through the page memories rests on their typical-only view, which every corner reads with
a 10% derate. The Liberty models mark those arcs as estimates in their ``comment``, and so do
the figures below that involve them.

Placing the block
-----------------

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - east edge
   * - base
     - 4,045.30 x 1,321.92
     - 4,025.06 x 1,300.16
     - x = 4,045.30
   * - narrow
     - 3,818.06 x 1,321.92
     - 3,797.82 x 1,300.16
     - x = 3,818.06, 227.24 um west of the base edge

Place the block with its long side north, in R0, under the end-of-column logic. The north pins
face the column groups in their order (group 0 west), the link block lies to the west, the chip
control to the south and the bias and monitoring block to the east. The north, west and south
pins have the same positions in both outlines, so the column-group and link wiring does not
change if the strip is given up. The east pins keep their order and y positions and move west
with the edge. ``handoff-compare`` checks this between the two outlines' pin tables.

Routing over the block is not possible. Its grid's met5 straps cover the core, and the abstract
closes every layer that the block uses, except within 10 um of the edge, where its shapes stand
as drawn so that the chip's router reaches the pins.

Pins and budgets
----------------

Budgets count from the mean clock arrival at this block's registers, because the neighbours are
balanced to the same insertion delay (see Clocks). Input minimum delays are 0. Sign-off judged
the block with each input driven by sky130_fd_sc_hd__buf_4 and each output loading 20 fF. Every
port has a buffer at its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - budget in the neighbour
   * - column groups
     - ``cg_valid``, ``cg_data``, ``cg_ready``
     - north, met2
     - 4.4 ns in and out, of 12.5 ns
   * - link block
     - ``frame_data``, ``frame_valid``, ``frame_ready``
     - west, met3
     - 5.0 ns in and out
   * - chip control
     - ``clk``, ``rst_n``, ``bcr``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, met2
     - ``bcr`` 6.2 ns; scan 10 ns of 40 ns in ``shift``
   * - APB
     - ``pclk``, ``presetn`` and the APB ports
     - east, met3
     - 20 ns of 50 ns

Clocks
------

``clk`` (80 MHz) enters at the middle of the south edge. The block's tree is built from a root
at that pin, a spine along the middle band and branches through the memory gaps, with leaves
below taps and clock gates. ``pclk`` (20 MHz) enters at the east edge and has its own tree. The
two clocks are asynchronous. Measured on the routed layouts that sign-off judged, late derate included, over
every flop and memory clock pin:

.. list-table::
   :header-rows: 1

   * - outline
     - corner
     - ``clk`` mean arrival (ns)
     - ``clk`` insertion, skew (ns)
     - ``pclk`` mean arrival (ns)
     - ``pclk`` insertion, skew (ns)
   * - base
     - ss_100C_1v60
     - 2.60
     - 3.03, 0.45
     - 1.41
     - 1.51, 0.05
   * - base
     - tt_025C_1v80
     - 1.44
     - 1.67, 0.26
     - 0.79
     - 0.85, 0.03
   * - base
     - ff_n40C_1v95
     - 0.96
     - 1.10, 0.18
     - 0.53
     - 0.57, 0.02
   * - narrow
     - ss_100C_1v60
     - 2.60
     - 3.03, 0.52
     - 1.12
     - 1.21, 0.06
   * - narrow
     - tt_025C_1v80
     - 1.44
     - 1.67, 0.27
     - 0.63
     - 0.67, 0.03
   * - narrow
     - ff_n40C_1v95
     - 0.96
     - 1.10, 0.18
     - 0.42
     - 0.46, 0.03

The mean arrivals are sign-off's, over the registers on port paths (runs/signoff_base_11.rst,
runs/signoff_narrow_7.rst). Insertion is the latest arrival at any flop or memory clock pin, and
skew the spread, from ``make clock-tree``. The specification holds ``clk`` to 3.2 ns and 0.6 ns
at every corner.

Balance the end-of-column logic and the link block to the mean arrival, which sign-off uses for
the port budgets. The Liberty models carry the tree as their clock arcs.

Supplies and grid
-----------------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V, which also feeds the memories'
``vccd1`` and ``vssd1``. Cells use met1 rails, and the grid runs on met4 (vertical, a strap pair
in each 108.56 um) and met5 (horizontal, 1.6 um at a pitch of 27.2 um, over the whole core). The met5 straps end at the west
and east die edges, and those ends are the supply pins: connect the chip's grid to them on both
edges. Sign-off fed the grid at those ends only.

.. list-table::
   :header-rows: 1

   * - outline
     - power on the sustained workload
     - static drop, worst rail
   * - base
     - 133.2 mW
     - 12.1 mV (0.67%)
   * - narrow
     - 133.0 mW
     - 10.8 mV (0.60%)

The drop assumes 4 mW for each page memory at full rate, the figure that the memory view lacks.
It is within the specification's 3% per rail, so the chip's own grid keeps the rest of the
budget.

Resets
------

Each clock domain has its own reset, and either can be applied alone. Both assert
asynchronously and release through a two-flop synchronizer in their own domain.

- ``rst_n`` alone resets the core. ``cg_ready`` and ``frame_valid`` are 0 during it, a frame in
  progress is cut, and the APB registers keep their values. ``cg_ready`` returns at most 8
  ``pclk`` plus 8 ``clk`` cycles after ``rst_n`` rises, once the configuration has come over
  from the APB side, for a reset of any length.
- ``presetn`` alone resets the registers. ``pready`` is 0 until its synchronizer releases, and
  the register values are then sent to the core, which goes on with its own copy until they
  arrive.

The interface document gives the details. No port accepts a transfer while the logic behind it
is in reset.

Test
----

In functional mode hold ``scan_en`` and ``test_mode`` at 0. ``shift`` mode runs both clocks at
25 MHz with every clock gate open, and shifts eight chains from ``scan_in[k]`` to
``scan_out[k]``. Each clock domain has chains of its own (``pclk`` one of the eight), and
``scan_out[k]`` is 0 while ``scan_en`` is 0. ``test_mode`` bypasses the reset synchronizers for
capture. The chains are stitched by location, so their lengths and order follow the layout of
each outline. ``make scan-sim`` shifts a pattern through every chain of the routed netlist.

What is an estimate
-------------------

- Every arc and figure through the page memories: their view is typical only.
- The power and drop figures: they rest on a simulated workload (the testbench's sustained
  workload) and on 4 mW for each memory.
- The clock arrivals: they come from sign-off's extraction of the block alone, without the chip's
  wiring above it.

Status
------

The current layouts, base layout 16 and the narrow ECO on it in the 5.348 mm2 outline (the
design, constraints and flow of commit 0b82d2c), are not signed off and not declared as a
release. Both read SIGNOFF OPEN in their full sign-off runs, with only the die goal of the outline
declared at RTL freeze open: every check of timing, clocks, electrical rules, DRC, LVS, antennas,
the frozen pins and logic of the narrow outline, and IR drop passes (runs/signoff_base_11.rst,
runs/signoff_narrow_7.rst). The die goal and the routed utilization (32.51% base, 35.95% narrow)
are listed in signoff/pending, and the README says what each view rests on. The pins and outline
are those of release 1.2.

Release 1.2 (commit df582b5, base layout 14) stays as declared, but its RTL has four defects at
the ports that the current RTL mends: ``STATUS`` bit 0 after an APB reset, the timeout of a silent
group, idle link cycles in small frames, and a counter read across a core reset
(runs/port_cases.rst). Take the views of the current layouts. Releases 1.0 (commit 83a0b16) and
1.1 (commit 3cbfcdf) stay as they were declared.
