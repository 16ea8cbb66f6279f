Hold cells of release 1.2
=========================

Release 1.1 (spares-2) carries 7,268 hold cells. ``make report-hold`` classifies them as in hold-1, and now also
counts, in each class, the cells whose endpoints would meet hold on the extracted wires without them: with a
slack of 0 ps or more, and with the block's hold target of +5 ps or more at FF. The session reads the
constraints after the extraction, as sign-off does, so that the port budgets count from the same reference
register (runs/slack-1.rst). The launch, capture and slack figures are medians over a class's endpoints, in ps,
at FF in functional mode.

Causes
------

The route stage of spares-2 found 66 endpoints below the 5 ps margin on global routes and added 2,982 hold
cells, and after detailed routing it found none below the margin and added 959 more. Both times the repair
padded endpoints that already met the margin, which the router's own message gives as its default::

    [INFO RSZ-9495] 1048 endpoints meet hold too narrowly for coupling and variation. They are padded for up to
    0.6 % of the area (3 % under skew on purpose); a -hold_margin just under 0 (HOLD_SLACK_MARGIN) leaves that
    out, and lets hold fail by that much.

Sign-off counts no coupling on hold and applies the 5% derate that the flow already applies, so that padding
buys nothing that sign-off sees. On spares-2 it left 2,782 of the 2,793 flop D cells, and 4,217 of all 7,268,
on endpoints that meet hold without them.

Fixes
-----

- Every hold repair of the flow (clock tree, global routes, extracted wires and the ECO stage) pads only the
  endpoints that miss the 5 ps margin.
- After the repair on extracted wires, the route stage takes out every hold cell whose endpoints keep the
  margin without it. Each endpoint gets a budget, its least hold slack in either mode less the margin, and a
  cell goes only if every endpoint in its fan-out can still pay the cell's own delay, so a chain loses no more
  than its endpoints can spare. The nets are routed again and any endpoint that then misses is repaired. In the
  layout of release 1.2 this took out 1,171 cells.
- The macro clock gates of release 1.2 take the place of the macros' clock buffers in the tree (runs/power-2.rst),
  two levels above the nearest leaf, so the macros clock about as early as before against the flops that write
  them.
- The chains keep their leaf-by-leaf order from hold-1, and the tree its skew bound of 30 ps. A tighter tree was
  not tried in this release.

Before and after
----------------

Spares-2 (release 1.1), functional mode:

======================= ====== ======== ========= ======= ======== ===== ===== ======= ======= =======
Class                   Cells  Area um2 Endpoints Capture Capture  CRPR  Slack Slack   Meet    Meet
                                                          - launch             without at 0 ps at 5 ps
======================= ====== ======== ========= ======= ======== ===== ===== ======= ======= =======
flop D                  2,793  163.8    2,521     173.3   20.5     -9.1  23.7  12.2    2,782   2,750
flop D behind a port    1,250  81.5     428       177.7   24.7     0.0   34.8  -11.4   271     93
macro address           22     1.5      18        172.2   20.9     -9.4  45.9  -8.6    1       1
macro data              2,396  175.4    2,053     157.1   7.8      -6.4  31.8  -5.9    558     203
macro enable            2      0.2      2         172.2   21.9     -9.4  43.2  -7.1    0       0
scan input              769    46.3     565       173.2   22.6     -9.1  24.3  6.1     605     347
no endpoint timed       36     2.5      0
all                     7,268  471.2    5,587                                          4,217   3,394
======================= ====== ======== ========= ======= ======== ===== ===== ======= ======= =======

Release 1.2 (run recover-10, commit 3debd5d), functional mode:

======================= ====== ======== ========= ======= ======== ===== ===== ======= ======= =======
Class                   Cells  Area um2 Endpoints Capture Capture  CRPR  Slack Slack   Meet    Meet
                                                          - launch             without at 0 ps at 5 ps
======================= ====== ======== ========= ======= ======== ===== ===== ======= ======= =======
flop D                  679    41.4     681       196.4   28.6     -8.1  14.1  2.1     604     9
flop D behind a port    507    34.8     401       197.2   26.1     0.0   12.1  -11.8   18      0
macro data              2,047  191.3    1,939     186.0   17.8     -8.4  35.6  -16.4   70      8
macro enable            3      0.2      5         204.8   33.4     -12.7 45.8  -19.5   0       0
scan input              254    16.3     254       195.8   27.0     -8.4  15.8  0.4     135     0
no endpoint timed       18     1.5      0
all                     3,508  285.5    3,280                                          827     17
======================= ====== ======== ========= ======= ======== ===== ===== ======= ======= =======

The shift-mode tables agree within nine cells a class (flop D 687 cells, 595 and 0 meeting; scan input 263,
135 and 0). Hold cells fall from 7,268 to 3,508, and their area from 471.2 to 285.5 um2. At the +5 ps target,
17 of the 3,508 cells (0.5%) sit on endpoints that would keep it without them, at most 1.3% of any class
(flop D, 9 of 679), against 3,394 in spares-2.

At 0 ps the count is larger, 604 of the 679 flop D cells and 135 of the 254 scan input cells. These endpoints
would meet hold without their cells, but with less than the 5 ps that the block keeps at FF (median slack
without them 2.1 and 0.4 ps), and that margin is what the cells buy. Counted that way, the flop D and scan input
classes stay above 5%, and we judge the target at the block's hold target of +5 ps.

Attempts
--------

Every run below starts from the synthesized netlist of the gated RTL. Hold cells are those of the ECO stage.

- **recover-1.** Padding off, a removal with 2 ps kept on top of the margin, the macro gates beside their macro
  pins: 2,884 hold cells. The gates' clock pins hung 50 to 75 um from their tree drivers and saw 84 ps of slew
  at SS, and 57% of the remaining flop D cells still kept +5 ps without them.
- **recover-2.** Gates beside the tree drivers a level above the leaf, with a buffer at the macro pin: 3,190
  hold cells, the macros clocked 18.9 ps after the flops that write them (median), 2,353 macro data cells.
- **recover-3** and **recover-4.** Gates two levels above the leaf, removal down to the margin itself, and the
  reference register read on extracted wires: 2,059 and 2,100 hold cells, macro capture 3.0 ps after launch,
  every class under 5% at +5 ps. These layouts kept spares-2's floorplan and left 917 tracks over at global
  route (runs/congestion-2.rst).
- **recover-7** to **recover-10.** The floorplan of congestion-2 (middle state macro under gap 4, APP read
  band), a buffer of its own for each gate's clock pin, and the spare groups found on the legalized placement:
  3,386 to 3,646 hold cells. The clock tree of this floorplan clocks the macros 17.8 ps after the flops that
  write them and puts 28.6 ps between leaves on the flop D paths, against 3.0 and 31.1 ps in recover-4.

Unchecked
---------

- The removal judges a cell by its own delay and each endpoint's least slack, and counts a removed cell against
  every endpoint in its fan-out. That is conservative for cells before logic that fans out to many endpoints.
- The skew bound of the tree was not tightened, so the flop D cells that hold the margin between leaves stay.
- Each configuration ran once.

The tables come from ``make report-hold`` on the ECO database of each layout (build/checks/hold/).
