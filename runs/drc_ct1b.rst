Base outline, ct.1_b markers of layout 9
========================================

Sign-off's DRC of layout 9 lists 12 ``ct.1_b`` markers, but the rule writes both long edges of
each mcon that is too long, so they are six mcons of 0.295 x 0.17 um (0.30 um in S and FN rows).
Layout 8's 26 markers are 13 such mcons and layout 5c's 8 are four. Every one sits on the SET_B
pin of a scan flop with asynchronous set.

=========================  =========  ======  ========  ===================  ===================
instance                   master     orient  net       x (um)               y (um)
=========================  =========  ======  ========  ===================  ===================
u_arbiter.at_open[0]       sdfstp_4   FS      net37153  1879.760 - 1880.055  1129.905 - 1130.075
u_alloc.free_map[25]       sdfstp_2   FS      net941    2388.060 - 2388.355  215.985 - 216.155
u_alloc.free_map[12]       sdfstp_2   FS      net941    2394.960 - 2395.255  145.265 - 145.435
u_alloc.free_map[86]       sdfstp_2   N       net12208  2344.820 - 2345.115  104.805 - 104.975
u_alloc.free_map[64]       sdfstp_2   S       net12208  2337.220 - 2337.520  79.985 - 80.155
u_alloc.free_map[93]       sdfstp_1   FN      net12216  2326.180 - 2326.480  34.085 - 34.255
=========================  =========  ======  ========  ===================  ===================

Each mcon is two 0.17 um cuts 0.125 um apart that merge. One is the cell's own contact under the
west pad of SET_B (6.64 to 6.81, 1.445 to 1.615 um in cell coordinates), the other the cut of an
``L1M1_PR`` via that the router placed at 6.85, 1.53 um. The router reached the pin from met2
through an ``M1M2_PR_M`` on the pin's 0.14 um bar at x = 7.13 um, which leaves a 0.10 um notch
to the pad, and the met1 of the extra via fills that notch. At the ten other SET_B pins reached
at the same point it filled the notch with two met1 patches. From the DEF of layout 9::

  NEW met1 ( 2388270 216070 ) ( 2388550 * )
  NEW met1 ( 2388550 216070 ) M1M2_PR_M
  NEW li1 ( 2388270 216070 ) L1M1_PR

The kit's abstract gives SET_B as a met1 pin and leaves its contacts out of the obstructions, so
the router cannot see the cut it lands beside. The library has 154 such contacts under met1 pins
in 47 masters. Neighbour, tap and fill cells play no part. Detailed routing from layout 9's
global route made six again (u_alloc.free_map[107] in place of [93]), so the first detailed
route makes them and the reroutes of the routed repair can too.

The proposed fix adds those contacts to the masters as mcon obstructions before detailed routing
(``PRE_DETAIL_ROUTE_TCL``, with the list generated from the cell GDS and LEF). Both runs below
route layout 9's global route again on 2 threads, without and with the obstructions.

==============================================  ==========  ==========
figure                                          without     with
==============================================  ==========  ==========
router violations at the end                    0           0
wire length (um)                                6,215,078   6,224,217
vias                                            898,229     903,143
li1-met1 vias over a cell contact, own script   6           0
ct.1_b, kit deck (BEOL), 221 sdfstp windows     12          0
other rule markers 0.5 um inside those windows  0           0
==============================================  ==========  ==========

The run without obstructions matched layout 9's route exactly (violations per iteration, wire
length and vias). The routed repair was not run after the changed route, and no layout was
finished, so fill, timing, antennas, LVS and a full DRC are unchecked. The kit deck ran on
windows only, and markers at window edges, which clipping makes, were left out.
