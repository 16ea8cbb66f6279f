Rotator band and the middle state macro
=======================================

The last global route of the route stage in spares-2 leaves 1,876 tracks above the adjusted capacity. The record
``congestion-1.rst`` traced this to the placer, which gathers both rotators and the APP read register
``u_app.app_q`` near the middle of the die, since the flow does not enforce the rotator band of the floorplan. In
this record we enforce that band, judge each attempt at global route, and try the placements that the results
point to. The layout that the flow now builds leaves 418 tracks over, with shorter wires, less cell area and more
setup slack than spares-2.

Method
------

Every attempt rebuilt the layout from spares-2's synthesized netlist in a clean clone on 6 threads, from the
floorplan (or from placement) through the route stage. At 6 threads the unchanged flow gives spares-2's figures
exactly (1,876 tracks, 871,712 um, 13,127.1 um2, 7,268 hold cells), so every attempt compares with it directly.
The final attempt also ran the final and ECO stages.

- In attempts A to C the placement script finds the rotator cells by query. Synthesized gates carry no module
  name, so a bank's cells are its registers and the fan-in of their D pins up to the next registers. In front of
  the inverse rotator that fan-in also holds the lanes' write-back sums (3,359 cells, 380 um2). These are reached
  only from lane and FIFO registers, so they are left with the lanes.
- The groups, the tracks on the congested edges and the tracks across the middle line come from
  ``scripts/congestion_nets.py``, as in route-11's record. The tracks over of a group are the overflow of the
  report multiplied by the group's share of the nets that the report lists.
- Hold cells are the ``hold*`` instances of the routed DEF.
- Between full runs, some ideas were first screened by one global route of the resize stage's database, before
  the clock tree (980 tracks over for spares-2).

Band size
---------

The rotators' area hardly changes from placement to routing (1,922.8 to 1,930.4 um2 for both), so the band is
sized from spares-2's placed database:

================================ ====== ==========
Cells                            Count  Area (um2)
================================ ====== ==========
forward rotator                  5,657  962.3
inverse rotator                  5,680  964.4
APP read register ``app_q``      576    210.2
both rotators and ``app_q``      11,913 2,136.8
================================ ====== ==========

Across the core (298.62 um), 62% takes 10.4 um for the rotators alone and 11.5 um with ``app_q``. The
specification's 9 um band would be 71.7% full (79.5% with ``app_q``), above the placer's target density of
0.70, so 9 um is too small. We used 43 rows (11.61 um) with ``app_q`` in the band, because ``app_q`` feeds only
the forward rotator and its D pins are the APP macros' read data just above the band.

The placer treats a region as a fence. The area of the band is taken from the cells outside it (GPL-0019 gives the
other cells 48.0% of 20,284 um2, against 49.7% of 23,741 um2 in spares-2), and detailed placement moves out any
other cell left in it. On the band of 187 rows (see Screens), the region types INCLUSIVE, EXCLUSIVE and SUGGESTED
gave the same placement within 0.4% of wire length. Buffers that placement and repair add on a band's nets join
its group.

Results
-------

========================================== ====== ====== ========= ======== ===== ===========
Attempt                                    First  Last   Wire (um) Area     Hold  Setup, hold
                                           route  route            (um2)    cells (ps)
========================================== ====== ====== ========= ======== ===== ===========
spares-2                                   1,192  1,876  871,712   13,127.1 7,268 19.8, 7.0
A: band of rotators and ``app_q``, 43 rows 2,543  4,720  1,045,033 13,476.0 8,314 21.6, 7.1
B: A in 12 lane segments                   4,196  8,821  1,084,412 13,568.7 9,262 17.7, 7.2
C: ``app_q`` and ``second_q``, 9 rows      1,596  2,139  952,761   13,327.9 8,176 21.1, 7.0
D: middle state macro 10 um east           749    1,100  858,871   13,266.2 8,675 26.9, 7.0
E: D and a band of ``app_q``, 5 rows       731    918    850,797   13,306.9 8,689 26.4, 8.2
F: middle state macro under gap 4          209    362    861,116   13,221.6 7,925 16.7, 7.7
G: F and the band of ``app_q`` (the flow)  319    418    855,797   13,094.7 5,346 25.7, 7.0
========================================== ====== ====== ========= ======== ===== ===========

The first and last columns are the tracks over at the first global route and at the last, incremental one,
after the repair on extracted wires. Slacks are the route stage's last. Every attempt routed with no violation.
In G the final and ECO stages keep 25.7 ps of setup and 7.0 ps of hold, against 19.8 and 7.0 ps in spares-2,
and the worst setup path moves from ``u_sequencer.state_q[1]`` to ``u_ranking.trio_q[21]``. The last global
route of spares-2 and of G, and G's band::

    [INFO GRT-9010] 1695 gcell edges exceed the adjusted capacity by 1876 tracks; all have free tracks.
    [INFO GRT-9010] 412 gcell edges exceed the adjusted capacity by 418 tracks; all have free tracks.
    PLACEMENT APP read band y 100.17 to 101.52 um, 576 registers of 210.0 um2, 52.1% of the band

Tracks over by group at the last global route:

======================== ======== ===== ===== ===== ===== ===== ===== =====
Group                    spares-2 A     B     C     D     E     F     G
======================== ======== ===== ===== ===== ===== ===== ===== =====
inverse rotator          658      1,746 2,655 749   341   257   94    77
forward rotator          319      1,057 2,646 509   286   403   57    205
APP read                 326      543   115   128   174   53    57    21
V2C FIFO                 159      118   1,297 86    57    36    7     8
control and other        129      316   909   387   62    50    31    43
lanes and register file  120      505   565   103   95    51    35    21
APP write                120      321   362   143   58    44    73    35
other groups             43       114   265   34    28    23    8     8
all                      1,876    4,720 8,821 2,139 1,100 918   362   418
======================== ======== ===== ===== ===== ===== ===== ===== =====

The other groups are the clock, the scan_en tree, the scan chains and the middle state macro's pins. The
shares are rounded, so a column can miss its total by a track or two.

Routed tracks across the middle line of the die:

======================== ======== ===== ===== ===== =====
Group                    spares-2 A     B     D     G
======================== ======== ===== ===== ===== =====
inverse rotator          827      543   847   606   514
forward rotator          279      466   872   406   640
APP read                 288      215   32    212   41
all groups               2,481    2,694 3,124 2,371 2,300
======================== ======== ===== ===== ===== =====

Causes
------

**A, the band.** The placer split the band between the rotators instead of sharing it. The forward rotator and
``app_q`` took the west half (first stage registers at x = 11 to 145 um, 10% to 90%) and the inverse rotator the
east half (179 to 271 um). Each rotator, which packs into a cluster 40 to 60 um wide in spares-2, was drawn out to
150 um in a band 11.6 um tall. Every bit of both still connects across the full width, to the APP macros on one
side and the lanes on the other. Wire length rose by 20%, and the area below the macro row took 1,949 tracks
over, against 557 in spares-2.

**B, the band in lane order.** With every rotator register held in the segment of its lane, the rotators cross
the middle line 1,719 times, against 1,106 in spares-2's clusters. The floorplan section estimates 1,140 crossings
for each rotator in natural lane order. With 3,124 tracks across the middle line in all, against 2,481, the
overflow spreads over the whole band. A first try of B also held the rotators' gates in a region over the whole
band, overlapping the segments. Detailed placement then failed on 9,310 cells (DPL-0036).

A band in natural lane order therefore costs more tracks at the middle than the clusters do, which is what
route-11's record predicted. The lever in the specification is the rotator structure and the lane order, and
placement cannot change either.

**C, the rotator registers next to the macros.** Only the registers that talk to the APP row went into the band,
``app_q`` and the inverse rotator's ``second_q``. The APP read data came out of the macro row (326 to 128 tracks
over), but ``second_q`` spread across the full width, which lengthened its wires to the ranking and the write
register. Wire length rose by 9%.

**D, the middle state macro 10 um east.** Route-11's record found that FIFO macro 2 faces its pins into a gap of
5.6 um to the middle state macro. Moved 9.94 um east (23 macro grid steps), the macro leaves 8.7 um to FIFO 2, and
the V2C FIFO's tracks over fall from 159 to 57. The larger change is that the column at the middle of the die is
now open from the core's bottom to its top, and the rotators' east-west wiring there has M2 and M4 as well as M6.
The overflow fell to 1,100. The new hot spot is x = 163 to 170 um, where the macro now stands under A5. That
column has only M6 over 84 um of state macro and over 33.6 um of APP macro, and the strip between them holds
the edges with five tracks over and more.

**E, a band for ``app_q`` alone.** Five rows under the APP row halo hold the 576 read registers at 52%. The read
data then drops straight out of the macros, and ``app_q`` spreads across the width (26 to 273 um, 10% to 90%),
so the long east-west wires to the forward rotator run below the row, on all three horizontal layers. APP read
fell from 174 to 53 tracks over. The overflow fell to 918.

**F and G, the middle state macro under a gap.** The state macros of spares-2 stand under the gaps between the
pairs of the APP row (gaps 1, 3 and 5, counted from the west), so no column is closed to M2 and M4 above and
below the strip. Gap 3 is the middle of the die, though, where both rotators' wiring crosses. Under gap 4 (x =
192.9 to 209.7 um, one pair east) the middle state macro leaves the middle column open, and no column has a
state macro under an APP macro. The floorplan then puts FIFO macros 1 to 3 between state macros 0 and 1, still in
lane order. The overflow fell to 362 without the band (F) and 418 with it (G). The V2C FIFO and the middle state
macro's pins now take 9 of the tracks over.

G is the flow now. Its overflow is 56 tracks above F's, mostly the forward rotator's (205 against 57), since the
wires from the band to the forward rotator meet it in the strip. Its wires are 5,319 um shorter, its setup is
9.0 ps better and it has 2,579 fewer hold cells. The slack and hold figures follow the clock tree, whose hold
repair found 1,689 endpoints in G and 1,874 in F (1,535 in spares-2). The register file's ``old_q`` took 249 hold
cells in G against 1,340 in spares-2. With one run of each, that difference is not a measured effect of the band.
G is the one that meets all five aims: at most 500 tracks over, no router violation, wire length and cell area
below spares-2's, and setup no worse.

=================================== =============== =====================
Region, tracks over                 spares-2        G
=================================== =============== =====================
below the macro row                 557             101
over A4                             560             59
over the middle state macro         259             10
over A5                             139             58
between row macros                  143             56
over F0 and F1                      98              107
north band                          105             3
other macros                        15              24
=================================== =============== =====================

The map of G is ``runs/congestion.png``. What is left lies over A3 to A5, F0 and F1 and in the strip under them,
one or two tracks an edge.

Screens
-------

Global routes of the resize stage's database, before the clock tree:

=============================================================================== ===========
Placement                                                                       Tracks over
=============================================================================== ===========
spares-2                                                                        980
band of rotators and ``app_q``, 187 rows from the FIFO macros up to the row     not run
D                                                                               542
E                                                                               377
E with the inverse rotator's ``second_q`` in the band (9 rows)                  673
E with the APP row held to 30% density during global placement                  598
the ``app_q`` band with spares-2's floorplan                                    875
E with the middle state macro 25 um east, under the channel of A5 and F1        465
F                                                                               146
G                                                                               188
=============================================================================== ===========

The tall band left the other cells too little room (GPL-0302) and raised the wire length estimate to 911,763 um,
against 719,788 um in spares-2, so it went no further. The density limit over the APP row holds back the write
side too, which belongs there, and raised the wire length estimate from 713,096 to 748,072 um. A placement
blockage with ``-max_density`` that stays in the database also stops the resize stage's check_placement (DPL-0033,
taps under it), so it was removed after global placement.

Run times
---------

On 6 threads a run from placement or the floorplan through the route stage took 4.4 to 6.6 minutes, and B took
9.3 minutes, most of it in detailed routing. G from the floorplan through the ECO stage took 6 minutes 54
seconds. A screen took 1.1 to 1.6 minutes.

Release 1.2
-----------

G became the flow's floorplan and placement (``state_gaps`` and the APP read band in ``flow/settings.tcl``) and
was built again with the macro clock gates of the RTL and the hold recovery of runs/hold-2.rst, as run
recover-10 (commit 3debd5d). The flow's floorplan check now places each state macro by the gap that the
settings name.

Its global routes before detailed routing leave 437 and then 381 tracks over. After the repair on extracted wires
the route stage takes out the hold cells that the routed wires do not need (1,171 in recover-10), and its last
incremental global route then reads 2,349. We do not take that figure as a measure of the layout. Just before
it the router warns that the routes in memory overflow by 3,443 tracks, where the incremental route of the
1,166 nets touched by the removal had left 23 tracks over among them, and taking out a hold cell only joins two
nets. The routes that the removal made obsolete appear to be still counted::

    [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 631 tracks. ...
    [INFO GRT-0752] Incremental routing of 1166 nets left an overflow of 23. Rerouting them with the nets around the congestion, in up to 3 passes.
    ...
    [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 3443 tracks. ...

To compare layouts on their placement and netlist alone, ``make report-congestion``
(``scripts/report_congestion.tcl``) clears every signal wire of a finished layout and routes it globally from
scratch, with the flow's layer adjustment. It was seen failing on a missing database.

=========================================== ========== ============
Figure                                      spares-2   recover-10
=========================================== ========== ============
tracks over, global route before detailed   1,170      381
routing
tracks over, last incremental global route  1,876      2,349
of the route stage
tracks over, global route of the finished   1,316      486
layout from scratch
router violations                           0          0
wire length (um)                            871,712    882,443
cell area without macros (um2, flow)        13,127.1   13,007.6
=========================================== ========== ============

Release 1.2 meets the aim of at most 500 tracks over on a global route of the finished layout and before
detailed routing, with no router violation and less cell area. Its wire length is 10,731 um (1.2%) above
spares-2's, where G built from the netlist without macro clock gates came 15,915 um below it. Recover-4, with
the gates and the hold recovery on spares-2's floorplan, routed 849,769 um but left 917 tracks over before
detailed routing. The extra wire of recover-10 lies in the placement of the gated netlist on this floorplan
(887,294 um at its first detailed route, against 855,645 for G), and no run separated it further. The map in
``runs/congestion.png`` is that of the global route from scratch of recover-10.

Unchecked
---------

- Each placement was run once, with the placer's default seed. Setup and hold vary with the clock tree more than
  the differences between E, F and G, so those differences are not a ranking.
- G itself was not signed off. Release 1.2, built on its floorplan, was (runs/signoff-12.rst), with the middle
  state macro about 50 um east of the middle of the lanes it serves.
- The mirror of G, the middle state macro one gap west (gap 2), was not tried.
- The rotator band of the specification is not enforced by the flow. A band at another height was not run
  through routing, because A and B failed from the crossings and the fence, not from the band's area.

The figures come from::

    python3 scripts/congestion_nets.py --def build/route/ldpc_engine.def --report build/route/congestion.rpt \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/{fakeregfile_128x64,fakeram7_64x256,fakeram_256x128}.lef
