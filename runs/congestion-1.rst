Congestion at the middle of the die in route-11
===============================================

The last global route of run route-11 left 2,891 tracks above the adjusted capacity. The congestion map
shows them over A4 and A5, over the middle state macro and in the rotator band between them. All of them are
within the tracks that exist, and detailed routing closed with no violation. The route log has three global
routes, and the last one is an incremental route after the hold repair on extracted wires had placed 2,427
hold cells. It rerouted nets around the congestion and wrote the report that is read here.

=========================================== ============== ==============
Global route in route-11                    gcell edges    tracks over
=========================================== ============== ==============
first, before repair                        1,722          1,896
after repair, before detailed routing       1,717          1,860
after the post-route hold repair            2,611          2,891
=========================================== ============== ==============

The report has one entry per gcell and direction, 2,354 in all (2,233 horizontal, 121 vertical),
with a usage of 27,643 tracks against a capacity of 25,036.

Method
------

For every congested gcell edge, scripts/congestion_nets.py counts the routed wires of the route stage's DEF that cross it, once per
net, layer and track. That gives 26,655 tracks, close to the report's usage. It also counts the nets that
the report itself lists for each edge, which are the global router's own. Each net is put in one group:

- clock nets (``USE CLOCK``), the scan_en buffer tree, and scan chain nets (every load is an SI pin, a lockup
  latch or a scan output);
- nets on a pin of the middle state macro, through any buffers and hold cells;
- all other nets by the modules at the two ends of their logic cone. Synthesized gates carry no hierarchy in
  their names, so the named flops, macros and ports where the cone ends decide. The APP macros' read data
  into the read register ``u_app.app_q``, which feeds only the forward rotator, is counted apart from the
  APP write side.

Results
-------

Shares of the tracks on the congested edges in route-11. M2, M4 and M6 are counted on the horizontal edges,
M3, M5 and M7 on the vertical ones, and the last column is the share of the group's tracks on nets whose pins
lie on both sides of the die's middle line.

======================== ===== ======== ======= ====== ====== ====== ====== ====== ====== =======
Group                    Nets  Global   Routed  M2     M4     M6     M3     M5     M7     Across
======================== ===== ======== ======= ====== ====== ====== ====== ====== ====== =======
inverse rotator          1,694 31.0%    30.3%   28.9%  34.1%  34.0%  9.1%   7.1%   7.9%   38.8%
APP read                 317   16.1%    16.7%   19.0%  13.8%  20.1%  2.5%   2.2%   3.3%   99.1%
forward rotator          617   16.2%    16.1%   22.6%  25.5%  13.2%  0.6%   0.7%   1.4%   66.3%
V2C FIFO                 1,057 16.1%    16.3%   6.9%   5.7%   9.5%   83.7%  84.2%  80.4%  38.5%
control and other        416   6.8%     6.6%    5.9%   6.4%   8.3%   0.3%   0.5%   0.6%   57.8%
lanes and register file  273   6.3%     6.3%    9.2%   7.4%   5.7%   1.8%   1.8%   2.1%   86.9%
APP write                335   5.3%     5.2%    4.7%   4.5%   6.6%   0.7%   0.8%   0.7%   34.1%
middle state macro pins  88    0.9%     1.0%    0.5%   0.9%   1.3%   0.2%   1.3%   0.0%   80.7%
clock                    55    0.7%     0.9%    0.9%   0.7%   0.9%   0.7%   0.5%   1.1%   58.7%
scan_en tree             37    0.5%     0.6%    1.3%   0.9%   0.2%   0.3%   0.5%   1.1%   32.7%
scan chains              13    0.1%     0.1%    0.1%   0.0%   0.0%   0.0%   0.3%   1.4%   37.5%
tracks                         27,547   26,655  4,695  5,601  13,440 1,249   950    720
======================== ===== ======== ======= ====== ====== ====== ====== ====== ====== =======

The clock trees, the scan_en tree, the scan chains and the middle state macro's pins take 2.6% together, so
none of them makes the spot. The two rotators with the APP read data take 63% of all tracks and 67 to 73% of
the horizontal ones. The V2C FIFO takes 16%, and 80 to 84% of the vertical tracks.

Cause
-----

The placer gathers each rotator into a cluster near the middle of the die, because every output of a log
shifter draws on inputs from across the whole width. The flow constrains no band, so the rotator band of the
floorplan is not enforced. The registers stand here (x in um, 10%, 50% and 90% of the bits):

================================ ======= ======= =======
Register bank                    10%     50%     90%
================================ ======= ======= =======
``u_app.app_q``                  173.8   203.2   241.6
``u_rotator.first_q``            184.5   204.2   226.9
``u_rotator.second_q``           151.2   203.2   235.6
``u_inverse_rotator.first_q``    105.2   136.9   164.3
``u_inverse_rotator.second_q``   108.7   142.8   155.4
``u_app.write_data_q``           28.1    130.6   223.5
================================ ======= ======= =======

The read data of all nine APP macros therefore runs to x = 174 to 242 um, and 99% of those wires cross the
middle line. The fan-in and fan-out of both clusters meet in the column where A4, A5 and the middle state
macro leave east-west wires only M6, about 5.8 tracks per gcell edge against 15 to 23 in the open. 53% of the
overflow lies over macros: 587 tracks over A4, 425 over the middle state macro and 220 over A5. The strip
between the APP row and the top of the state macros holds 705 more, most of it between x = 133 and 161 um.

The FIFO part has a cause of its own. FIFO macro 2 faces its pins east into a gap of 5.6 um to the middle
state macro, and that gap holds 149 congested edges with 260 tracks over. V2C FIFO nets are 77% of the nets
that the report lists there. The other gaps of the south row have at most 38 tracks over.

At the middle line itself 2,513 routed tracks cross, of which 815 belong to the inverse rotator and 578 to
the forward rotator with its read data. The specification's floorplan section estimates 1,140 per rotator for
a band in natural lane order, so the clusters cross the middle about 40% less often than the planned band.

Against route-10
----------------

The rise from route-10's 2,297 is not like for like. Route-10's figure comes from the global route before
detailed routing, since its routed hold needed no repair. At that point route-11 had 1,860, and the 2,891
came from the incremental global route after the post-route hold repair. The same count was run on route-10's
layout, rebuilt in a clean clone at ab5d2ac with route-10's figures (93,657 cells, 2,297 tracks).

=========================================== ============= =============
Figure                                      route-10      route-11
=========================================== ============= =============
overflow before detailed routing            2,297         1,860
overflow after the post-route hold repair   not run       2,891
congested gcell edges, horizontal           1,760         2,233
congested gcell edges, vertical             35            121
rotators and APP read, routed share         63.2%         63.1%
V2C FIFO, routed share                      7.8%          16.3%
clock, scan_en, scan chains, middle pins    3.4%          2.6%
tracks over, above A4                       495           587
tracks over, above the middle state macro   343           425
tracks over, FIFO macro 2's gap             123           260
tracks across the middle line               2,705         2,513
=========================================== ============= =============

Floorplan
---------

No floorplan change that keeps the data flow would clearly remove the spot. The rotators' traffic runs from
every APP macro to every lane, so no macro position takes it away. Holding the rotators in a lane-ordered band,
as the floorplan section plans, would trade the local convergence for about 2,280 crossings of the middle
line against today's 1,393, where the middle state macro already leaves only M6 below y = 86 um. The lever
remains the rotator structure and the lane order, which the specification names first.

One change would clearly help the FIFO part, which is about a tenth of the overflow. The gap on the east side
of the middle state macro is 24.7 um and nearly free of overflow. Moving that macro about 10 um east (some
three lanes off the middle of its third) would give FIFO macro 2's pins about 15 um. The effect on the east
gap, which then narrows to about 15 um for the pins of the state macro and FIFO macro 3, was not measured.

The figures come from::

    python3 scripts/congestion_nets.py --def build/route/ldpc_engine.def --report build/route/congestion.rpt \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/{fakeregfile_128x64,fakeram7_64x256,fakeram_256x128}.lef

Route-12
--------

Route-12 (commit ff5f671) places 7,901 hold cells against 14,780, and its last global route leaves 1,771
tracks over on 1,468 edges. The same count on its routed wires gives the same picture: the two rotators with
the APP read data hold 58.9% of the routed tracks on the congested edges, the V2C FIFO 17.3%, and the clock,
scan_en and scan chain nets with the middle state macro's pins 2.7%. 731 tracks over lie below the macro row,
353 over A4 and 236 over the middle state macro. 2,398 routed tracks cross the middle line.

Unchecked
---------

- The report comes from the incremental global route, and the wires from the detailed route after it. On 40
  edges drawn at random, only 46% of the nets that the report lists cross the same edge in the routed layout
  (85% within one gcell row), so the shares hold for the spot as a whole, not edge by edge. The global and routed shares
  agree within one point for every group.
- A net whose cone reaches several modules goes to the first group that matches, in the order APP read,
  forward rotator, inverse rotator, APP write, FIFO, lanes. A scan chain net that also drives logic counts
  under its function, so 13 nets is a lower bound for the scan chains.
- Vias and pin access are not counted as track use.
- The split of the 2,891 tracks into the 1,860 before detailed routing and the rest was not taken, because
  the flow writes the later report over the earlier one.
- Neither floorplan change was tried.
