Power grid sized from the drop budget
=====================================

Layout 12's grid has met4 straps of 1.6 um at a pitch of 27.14 um (a VDD and a VSS strap in each
pitch) and met5 straps of 1.6 um at 27.2 um, fed at the met5 strap ends on the west and east die
edges. Sign-off read 0.59% (10.6 mV) of static drop at 132.8 mW against the specification's 3%
per rail (runs/signoff_base_7.rst). The grid takes 18% of the met4 tracks and half of the met5
tracks in the column and the bands, and its via stacks from the met4 straps down to the met1
rails take 2% of met2 and 4% of met3 (runs/congestion_cause.rst, grid tables). Met1 to met3 carry
most of the overflow in every placement there, and met4 a sixth of it.

Budget
------

The drop has three parts. Along a met1 rail (0.48 um, about 0.26 ohm/um) between two met4
straps a distance L apart, the worst drop is i r L^2 / 8, with i the rail's current per micron.
At 132.8 mW, of which 32 mW are the eight memories at 4 mW each, the logic draws about 0.056 A
from 1.8 V over about 3.1 mm2 of free core, so a rail of a 2.72 um row carries about 0.05 uA/um.
At L = 27.14 um that is under 0.01 mV, and at L = 108.56 um about 0.02 mV. A met4 strap carries the
current of one tile between two met5 straps (108.56 x 27.2 um at the wider pitch, about 50 uA)
over at most 13.6 um, well under 0.1 mV. The rest, nearly all of the 10.6 mV, is the met5 straps'
drop from the die edges to the middle of the block, which does not depend on the met4 pitch.
The met4 pitch can therefore grow fourfold, to 108.56 um, with the drop held near 0.6% and a
margin of about five times to the 3% limit. The met5 straps stay as they are: they set the drop,
and met5 carries little of the overflow. The grid generator still puts a strap pair into each
channel between memories that the pitch misses (the west channel and both pair gaps), so every
row there stays connected.

Judged on the same placement
----------------------------

A change of grid alters the placer's routability estimate, and with it the whole placement, so
the gain is first taken on the placements that were already made. ``scripts/regrid.tcl`` reads a
placed DEF, removes the grid's wires and builds it again from ``flow/pdn.tcl`` with the settings
given. The congestion check's global route then reads the new DEF. Rebuilding the 42% baseline's
grid at the old pitch gives back its overflow within 1% (63,624 against 64,093 tracks), which
shows that the script keeps the rest of the placement.

.. list-table::
   :header-rows: 1

   * - placement, rip-up rounds
     - met4 pitch (um)
     - tracks met1 / met2 / met3 / met4 / met5
     - overflow met1 / met2 / met3 / met4 / met5
     - overflow total
   * - 42% baseline b42, 5
     - 27.14
     - 516,006 / 444,422 / 344,366 / 211,933 / 46,242
     - 28,544 / 12,779 / 14,561 / 6,619 / 1,121
     - 63,624
   * - 42% baseline b42, 5
     - 108.56
     - 516,120 / 510,092 / 363,463 / 239,183 / 46,363
     - 27,056 / 10,750 / 11,979 / 5,549 / 1,166
     - 56,500
   * - base layout 12, 5
     - 27.14
     - 758,888 / 650,002 / 496,019 / 305,881 / 66,816
     - 582 / 562 / 565 / 331 / 35
     - 2,075
   * - base layout 12, 5
     - 108.56
     - 759,276 / 747,591 / 524,062 / 348,035 / 66,816
     - 550 / 311 / 297 / 166 / 17
     - 1,341
   * - base layout 12, 30
     - 108.56
     - same
     - 15 in all
     - 15

On the same placement the wider pitch gives 15% more met2 tracks, 5 to 6% more met3 and 13 to 14%
more met4, and takes 11% off the 42% baseline's overflow and 35% off layout 12's. With the flow's
own 30 rip-up rounds, layout 12's placement then routes globally with 15 tracks of overflow, where
five rounds left 1,341.

Placed again
------------

g1 is the 42% baseline placed again from the floorplan with the wider pitch. Its placer stopped
its routability passes earlier than b42's, and the placement came out with 26% more wire (HPWL
6.27 m against 4.98 m) and 28,671 setup buffers against 24,472. Its overflow rose to 118,357
tracks. The spread between two placements of nearly the same design is therefore larger than the
gain of the grid, and every attempt was also judged in the combined layouts that follow
(runs/outline_2.rst).

Commands::

  make place-detail checks LAYOUT_DIR=build/exp/g1 CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 \
      EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 EVB_MET4_PITCH=108.56 LAYOUT_CORES=4
  LAYOUT_SETTINGS=build/exp/b42/settings.tcl LAYOUT_DEF=.../3_place.def REGRID_DEF=OUT.def \
      EVB_MET4_WIDTH=1.6 EVB_MET4_PITCH=108.56 EVB_MET4_OFFSET=13.57 EVB_MET5_WIDTH=1.6 \
      EVB_MET5_PITCH=27.2 EVB_MET5_OFFSET=13.6 EVB_MACRO_HALO=4 openroad -exit -no_init scripts/regrid.tcl
  LAYOUT_SETTINGS=build/exp/b42/settings.tcl LAYOUT_DEF=OUT.def openroad -exit -no_init -threads 4 scripts/congestion.tcl

Not measured here: the static drop of the new grid, which sign-off reads on the layout that goes on
(its record gives the figure). The drop estimate above rests on the measured power of layout 12 and
hand figures of the rail and strap resistance.
