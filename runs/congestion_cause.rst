Causes of global routing overflow at placement
==============================================

The own congestion check routes a placed DEF globally with five rip-up rounds and sums the
overflow per band. ``make congestion-classes`` runs the same global route and takes its result
apart: overflow, tracks and demand by region and layer, the nets on every overflowing gcell edge
by class, and the tracks that the power grid takes from each layer. It was run at commit 0c560ca
on three placements after detailed placement and its repair, each read in place from the folder
where it had been placed.

======  ==============  ===================  ===========  =======================  ========
run     placement       core (um)            column (um)  bands N / M / S (um)     overflow
======  ==============  ===================  ===========  =======================  ========
base12  base layout 12  4,099.98 x 1,311.04       995.44  203.32 / 190.66 / 83.98     2,075
b42     42% baseline    3,638.60 x 1,213.12       594.32  153.70 / 142.36 / 83.98    64,093
pa      placement A     3,794.08 x 1,256.64       727.72  183.42 / 176.86 / 63.28    53,736
======  ==============  ===================  ===========  =======================  ========

The overflow is the router's own total from its final report. Each run wrote its tables, its
routes, its list of nets (``3_place.nets.csv``) and its map into its own folder under
``build/exp/RUN/classes``. The commands were::

  make congestion-classes LAYOUT_DIR=build/exp/base12 LAYOUT_CORES=4 \
      CLASSES_DEF=/var/cache/merseburg-evb/build/layout/base/results/sky130hd/evb/base/3_place.def \
      CLASSES_DIR=build/exp/base12/classes
  make congestion-classes LAYOUT_DIR=build/exp/b42 LAYOUT_CORES=4 \
      CORE_WIDTH=3638.60 CORE_HEIGHT=1213.12 EVB_BAND_NORTH=150 EVB_BAND_MIDDLE=140 \
      CLASSES_DEF=/var/cache/merseburg-evb/build/exp/b42/results/sky130hd/evb/base/3_place.def \
      CLASSES_DIR=build/exp/b42/classes
  make congestion-classes LAYOUT_DIR=build/exp/pa LAYOUT_CORES=4 \
      CORE_WIDTH=3794.08 CORE_HEIGHT=1256.64 EVB_BAND_NORTH=180 EVB_BAND_MIDDLE=170 \
      CLASSES_DEF=/var/cache/merseburg-evb/build/exp/pa/results/sky130hd/evb/base/3_place.def \
      CLASSES_DIR=build/exp/pa/classes

The outline settings rebuild the ``settings.tcl`` of each folder, and each matched the one beside
its DEF. The global route took 35 s (base12), 79 s (b42) and 91 s (pa). A first run of each at
commit d1fd37b, before the list of nets was added, gave the same tables and maps byte for byte.

How the tables are made
-----------------------

Regions come from the floorplan plan, so they follow the outline. Each gcell belongs to one
region by its center: the column's mouths (each band within 100 um on both sides of the
column's west and east edges, ``CLASSES_MOUTH_WIDTH``), the center column over the full core
height, the rest of the three bands, the west channel, the pair gaps and the east keep-out beside
the memory rows, and the memory rows themselves (the memories with their halos).

Tracks and usage of every gcell edge and layer are read from the router's gcell grid after the
route. A second route without any net gives the tracks that blockages and the layer adjustment
take, and demand is the difference. The overflow per layer matches the router's final report
within 12 tracks on each layer, and the script fails where the two differ by more than 1% (or
five tracks).

The route of every net is written out, and each net is counted once per overflowing edge it
crosses on a layer, and once as a distinct net per region. The crossings equal the demand on those
edges: 8,256 of 8,256 tracks (base12), 165,039 of 165,031 (b42) and 139,329 of 139,329 (pa).
The classes follow the rules in the comment of ``scripts/congestion_classes.tcl``. A net behind a
repair buffer takes the class of the net that its original driver drives, and counts also as
behind repair buffers. The allocator is split into its bunch table entries
(``alloc_entries``), the table's read multiplexers (``alloc_read_mux``: logic that two or more
entries reach without a register between), the link table, the free-page map and the rest
(``alloc_other``).

A supply shape takes every track of its layer whose wire would come closer than the layer's
spacing, over its length. The grid tables give that loss as a share of the layer's tracks in the
region, with the lost tracks in full length in parentheses. Met1 counts the rails, met2 and met3
the landing pads of the via stacks, met4 and met5 the straps.

The maps draw cell density per gcell in grey, the memories in blue, the overflow of each gcell
summed over its layers from orange (one track) to red (four or more), the regions in blue lines
and the center column in green.

Base layout 12 (base12)
-----------------------

Overflow in tracks by region and layer:

=================  ====  ====  ====  ====  ====  =====  ======
region             met1  met2  met3  met4  met5  total   share
=================  ====  ====  ====  ====  ====  =====  ======
north mouth east     59    17    84    14    12    186    9.0%
middle mouth west     0     1     0     0     0      1    0.0%
middle mouth east   141    66   151    23     9    390   18.8%
center column         5   140     6    89     0    240   11.6%
north band           69     0    89     0     1    159    7.7%
middle band           0     7     3     1     0     11    0.5%
north row           290   294   156   166     5    911   43.9%
south row            17    37    76    38     8    176    8.5%
total               581   562   565   331    35  2,074  100.0%
=================  ====  ====  ====  ====  ====  =====  ======

No overflow in: north mouth west, south mouth west, south mouth east, south band, west channel,
gap 0|2, gap 1|3, gap 4|6, gap 5|7, east keep-out.

Nets on the overflowing edges, by class:

===============================  =========  =====  =====  ============================================
class                            crossings  share   nets  most crossings in
===============================  =========  =====  =====  ============================================
alloc_entries                        2,468  29.9%  1,062  middle mouth east 1,109; center column 726
alloc_read_mux                       2,288  27.7%    851  middle mouth east 906; center column 694
alloc_other                            636   7.7%    172  north mouth east 158; middle mouth east 154
arbiter                                520   6.3%    243  north band 245; north mouth east 165
fifo_arbiter                           419   5.1%    183  north band 247; north mouth east 168
join                                   370   4.5%    201  north band 301; center column 33
memory_write                           370   4.5%     78  middle mouth east 275; south row 38
sequencer                              341   4.1%    107  north band 118; north row 75
fifo                                   237   2.9%    114  north band 207; north mouth east 23
read_data                              118   1.4%     35  north mouth east 111; center column 6
of these, behind repair buffers      6,168  74.7%  2,109  middle mouth east 2,083; center column 1,232
===============================  =========  =====  =====  ============================================

Crossings of the other classes, of 8,256 in all: clock 115, alloc_free_map 101, scan 84, pins 46,
alloc_link_table 41, apb 39, read_address 34, other 21, compressor 8.

Power grid, share of each layer's tracks (full-length tracks lost):

=============  ===========  ==========  =========  ===========  ===========
region                met1        met2       met3         met4         met5
=============  ===========  ==========  =========  ===========  ===========
center column  24.9% (959)   1.8% (39)  4.0% (77)  18.5% (201)  49.7% (192)
north band     24.7% (148)  1.8% (160)  4.0% (12)  18.2% (811)   50.0% (30)
middle band    24.3% (136)  1.8% (158)  3.9% (11)  17.8% (794)   50.0% (28)
south band      24.2% (60)  1.8% (157)   3.9% (5)  17.5% (781)   48.0% (12)
=============  ===========  ==========  =========  ===========  ===========

.. figure:: images/congestion_base12.png

   Base layout 12: overflow at the column's east edge, in the north and middle mouths and over
   memory 4 beside them.

42% baseline (b42)
------------------

Overflow in tracks by region and layer:

=================  ======  ======  ======  =====  =====  ======  ======
region               met1    met2    met3   met4   met5   total   share
=================  ======  ======  ======  =====  =====  ======  ======
north mouth west      126      14     139      1      4     284    0.4%
north mouth east    1,934     174   1,764     75    140   4,087    6.4%
middle mouth west      32      36      41      8      2     119    0.2%
middle mouth east     214      68     185     18     29     514    0.8%
south mouth west       49      10      60      0     10     129    0.2%
south mouth east        0       4       0      0      0       4    0.0%
center column         548   1,889     646    847     55   3,985    6.2%
north band          1,931      26   1,896      9    120   3,982    6.2%
middle band         4,465     272   3,788     74    310   8,909   13.9%
south band              5      28       1     15      0      49    0.1%
west channel            0      10       0      5      0      15    0.0%
gap 4|6                 0       3       0      2      0       5    0.0%
gap 5|7                 0       1       0      2      0       3    0.0%
north row          13,786   6,961   4,310  2,846    286  28,189   44.0%
south row           5,286   3,312   2,313  2,831     49  13,791   21.5%
total              28,376  12,808  15,143  6,733  1,005  64,065  100.0%
=================  ======  ======  ======  =====  =====  ======  ======

No overflow in: gap 0|2, gap 1|3, east keep-out.

Nets on the overflowing edges, by class:

===============================  =========  =====  ======  ==========================================
class                            crossings  share    nets  most crossings in
===============================  =========  =====  ======  ==========================================
arbiter                             42,558  25.8%   6,645  north mouth east 13,074; north band 12,294
alloc_entries                       27,118  16.4%   5,332  middle band 14,114; center column 6,843
alloc_read_mux                      20,364  12.3%   4,213  middle band 11,046; center column 4,846
alloc_other                         16,245   9.8%   1,533  middle band 10,369; north row 1,602
sequencer                           13,490   8.2%   2,126  middle band 5,458; center column 2,066
fifo_arbiter                        13,308   8.1%     561  north row 6,003; north band 4,220
memory_write                        13,040   7.9%     681  middle band 4,052; south row 4,014
clock                                4,322   2.6%      44  middle band 2,386; south row 885
join                                 2,542   1.5%     142  north row 1,169; north band 755
read_data                            2,316   1.4%     123  north row 1,346; north band 679
of these, behind repair buffers    128,226  77.7%  13,203  middle band 36,318; north row 25,969
===============================  =========  =====  ======  ==========================================

Crossings of the other classes, of 165,039 in all: scan 2,004, fifo 1,605, read_address 1,485,
compressor 1,474, apb 995, alloc_free_map 776, alloc_link_table 724, pins 416, other 257.

Power grid, share of each layer's tracks (full-length tracks lost):

=============  ===========  ==========  =========  ===========  ===========
region                met1        met2       met3         met4         met5
=============  ===========  ==========  =========  ===========  ===========
center column  24.8% (884)   1.8% (23)  3.9% (70)  18.2% (118)  49.9% (178)
north band     24.7% (112)  1.8% (142)   4.0% (9)  18.1% (714)   51.1% (23)
middle band    23.8% (100)  1.7% (138)   3.8% (8)  17.5% (691)   52.4% (22)
south band      24.1% (60)  1.8% (139)   3.9% (5)  17.4% (688)   48.0% (12)
=============  ===========  ==========  =========  ===========  ===========

.. figure:: images/congestion_b42.png

   The 42% baseline: overflow over the column, the north and middle bands east of it and the
   memories around the column's east edge.

Placement A (pa)
----------------

Overflow in tracks by region and layer:

=================  ======  ======  ======  ======  =====  ======  ======
region               met1    met2    met3    met4   met5   total   share
=================  ======  ======  ======  ======  =====  ======  ======
north mouth west      268      28     332      12     14     654    1.2%
north mouth east    1,247      35   1,348      11     83   2,724    5.1%
middle mouth west     100     122      87      46      7     362    0.7%
middle mouth east     416      59     360      15     59     909    1.7%
south mouth west       11       8      14       0      0      33    0.1%
south mouth east      392      51     252       2     12     709    1.3%
center column         315   1,586     300     687     20   2,908    5.4%
north band          2,682       3   2,112       0     74   4,871    9.1%
middle band           831     161     994      68     61   2,115    3.9%
south band            324     108     250      52     26     760    1.4%
west channel            0       0       0       1      0       1    0.0%
gap 4|6                 0     135       0      68      0     203    0.4%
gap 5|7                 0     114       0      51      0     165    0.3%
north row           6,661   5,876   4,084   6,311    618  23,550   43.8%
south row           3,788   4,342   1,564   3,579    478  13,751   25.6%
total              17,035  12,628  11,697  10,903  1,452  53,715  100.0%
=================  ======  ======  ======  ======  =====  ======  ======

No overflow in: gap 0|2, gap 1|3, east keep-out.

Nets on the overflowing edges, by class:

===============================  =========  =====  ======  ============================================
class                            crossings  share    nets  most crossings in
===============================  =========  =====  ======  ============================================
arbiter                             32,640  23.4%   4,455  north band 13,691; north mouth east 8,884
alloc_entries                       29,279  21.0%   4,389  center column 5,741; middle band 4,857
alloc_read_mux                      15,686  11.3%   2,844  middle band 4,027; center column 3,512
alloc_other                         11,640   8.4%   1,018  north row 3,519; north band 2,594
fifo_arbiter                        10,914   7.8%     569  north band 4,302; north row 2,801
sequencer                           10,063   7.2%   1,347  north row 3,036; north mouth west 1,423
memory_write                         6,842   4.9%     488  middle band 2,105; north row 1,788
alloc_link_table                     4,416   3.2%   1,476  center column 1,828; middle mouth west 1,044
read_data                            4,133   3.0%     156  south row 2,090; north row 851
join                                 2,574   1.8%     269  north band 1,045; north mouth east 511
of these, behind repair buffers    118,270  84.9%  11,839  north band 23,912; north row 22,186
===============================  =========  =====  ======  ============================================

Crossings of the other classes, of 139,329 in all: clock 2,269, alloc_free_map 1,960, compressor
1,602, scan 1,517, read_address 1,407, fifo 1,202, apb 438, other 421, pins 326.

Power grid, share of each layer's tracks (full-length tracks lost):

=============  ===========  ==========  =========  ===========  ===========
region                met1        met2       met3         met4         met5
=============  ===========  ==========  =========  ===========  ===========
center column  24.8% (917)   1.8% (28)  4.0% (73)  18.4% (146)  49.7% (184)
north band     24.5% (132)  1.8% (147)  3.9% (11)  18.0% (741)   50.0% (27)
middle band    24.2% (126)  1.8% (145)  3.9% (10)  17.8% (733)   50.0% (26)
south band      23.7% (44)  1.7% (142)   3.8% (4)  16.8% (693)    42.1% (8)
=============  ===========  ==========  =========  ===========  ===========

.. figure:: images/congestion_pa.png

   Placement A: overflow over the column, the north band and the memories east of the column.

What the runs showed
--------------------

The router takes the memory rows as closed on all five layers. Over the memories it counts all but
at most 0.2% of the tracks as blocked, met5 included, although the memory abstract obstructs met1
to met4 only and the grid takes half of met5 there as everywhere else. Every track that it routes
across a memory is therefore overflow: 1,087 of 2,074 tracks in base12, 41,980 of 64,065 in b42
and 37,301 of 53,715 in pa. In base12 all of it lies over memories 4 and 5. In b42 memories 4
(18,476), 5 (8,269) and 2 (6,239) take most, and in pa memories 4 (16,454), 5 (8,602) and 6
(5,039), read from the gcell tables.

The router's congestion report lists at most 20,000 gcell edges. The layers of one direction
taken together overflow on 34,235 edges in b42 and 31,285 in pa, so the congestion check's sums
per band, which it reads from that report, leave out 42% and 36% of them on these two
placements. On base12 the two agree (1,613 edges against 1,615 listed).

Three quarters or more of the crossings are on nets behind repair buffers: 74.7% (base12),
77.7% (b42) and 84.9% (pa). Demand over the tracks left after blockages reaches 108% in b42's
north mouth east and 74% in its center column, against 74% and 53% in base12.

The power grid takes the same share in every outline: about 24% of met1 in the column and the
bands, 18% of met4 and half of met5, while the via stacks take 1.8% of met2 and 4% of met3.

Checks of the check
-------------------

The target failed, as it should, on two bad inputs, each with a FAIL line and exit status 2 from
make: the floorplan DEF of b42, whose cells are not placed (``FAIL: 56122 instances ... are not
placed``), and ``CLASSES_MOUTH_WIDTH=wide`` on b42's placed DEF (``FAIL: mouth width 'wide' is not
a positive number of um``).

Two nets of each of 15 classes in base12 were traced from driver to loads and read by eye, and
each matched the rule of its class. The capture registers of the read data belong to no unit, so
their nets take the unit of their loads (the sequencer). Not checked: the other nets were not
compared one by one against the netlist, beyond the crossing totals above. The share of demand can
read slightly below zero where nearly no net runs, because the route without nets blocks a few
more tracks around pins than the full route. The flow's later stages route with other settings and
are not part of this measurement.

Summary
-------

On the base outline the table entries and their read multiplexers hold 58% of the crossings, at
the column's east edge in the middle and north mouths. In the 42% baseline and placement A the
arbiter's nets lead (26% and 23%, in the north band and north mouth east), ahead of the table
entries and read multiplexers in the middle band and the column, and the FIFO to arbiter buses,
the sequencer and the write buses follow. About two thirds of all overflow in these two lies
over the memories beside the column, where the router has no track at all.
