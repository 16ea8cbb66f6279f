Hold cells by class, and route-12
=================================

Route-11 signed off with 14,780 hold cells, 16% of its 90,470 cells and about 2,000 over the plan's budget.
``make report-hold`` (``scripts/report_hold.tcl``) classifies them by the timing endpoint that each cell's
fan-out reaches and reads, for each class, the library hold time and the clock arrivals at the fast corner on
extracted wires. A cell whose endpoints fall in several classes counts where the least slack
without hold cells lies. Shift mode times every endpoint, so the tables are its own. The launch, capture and
slack figures are medians over the class's endpoints, in ps.

Route-11
--------

======================= ====== ======== ========= ====== ======= ======= ======== ===== ===== ===========
Class                   Cells  Area um2 Endpoints Hold   Launch  Capture Capture  CRPR  Slack Slack
                                                  time                   - launch             without
======================= ====== ======== ========= ====== ======= ======= ======== ===== ===== ===========
scan input              6,407  391.8    4,606     6.3    143.0   165.7   22.3     -9.2  23.2  4.0
macro data              3,977  336.8    2,302     50.0   142.5   173.2   31.2     -3.8  31.9  -28.0
macro address, enable   69     4.7      91        50.0   142.6   179.4   36.3     -3.8  42.5  -6.1
flop D                  3,250  196.5    4,188     6.2    143.6   171.5   28.5     -12.4 24.6  6.7
flop D behind a port    1,076  70.6     433       6.0    140.4   165.8   25.4     0.0   30.8  -12.5
lockup latch            1      0.1      1         2.2    121.9   136.2   14.4     -6.7  24.4  10.8
======================= ====== ======== ========= ====== ======= ======= ======== ===== ===== ===========

Causes
------

- **Scan inputs.** The chains are stitched by location after a first placement, before the tree exists. Only
  10,206 of the 19,407 pairs of successive flops shared a leaf buffer, and every other pair saw the skew
  between two leaves (22 ps capture after launch) against a QN to SI path of a few ps of wire. This is the
  layout's doing, not a requirement.
- **Macro data, address and enable.** The macros' typical-only views ask 50 ps of hold at every corner, and
  that part is a requirement as modelled. On top of it each macro clocked 31 ps after the flops that write it,
  because its clock buffer hung where the nearest ungated leaf buffer hangs, while the flops that write it sit
  behind clock gates whose branches the tree builder balances coarsely. That part is layout.
- **Flop D.** Functional paths between flops on different leaves, with the capture leaf 28 ps late and 12 ps
  of it given back as common path. The tree's skew at SS is 34 ps. More than half of these endpoints would
  meet hold on the routed wires without their cells, because the tree and routing stages padded them on
  estimated wires.
- **Flop D behind a port.** The ports' minimum input delay is zero at the mean clock arrival of the port
  registers, and the registers that capture these inputs clock 25 ps after that mean at the fast corner. This
  is the port budget, a requirement of the interface.

Attempts
--------

Every run below starts from the same synthesized netlist and placement (resize stage: +37.2 ps, 74,593
cells). Hold-4 ran with 7 threads beside a copy of route-12 with 7, which gave route-12's figures exactly.

- **hold-1.** After the tree, each chain is reordered between its lockup latches leaf by leaf, nearest leaf
  next, keeping every run's first and last flop, and each SI takes the QN net of the flop before it. The
  macro clock buffer is driven two levels above its nearest leaf buffer. Pairs on a shared leaf rose to 18,110
  of 19,407. Hold cells fell to 7,676, but the macro buffers loaded the upper tree (one net went from 29.7
  to 59.5 fF), and the dclk skew at SS rose to 58.5 ps. Flow setup fell to +8.0 ps, at an input path from
  ``cmd_valid`` that ran through four hold cells ahead of its D pin.
- **hold-2.** As hold-1, with hold repair told to keep 25 ps of setup slack (``-setup_margin``). Setup +16.9
  ps, at the same kind of input path. On the routed wires its D pin met hold by 62 ps, so its hold cells
  answered the tree stage's estimates rather than the layout.
- **hold-3.** As hold-2, with the repair on extracted wires after detailed routing aiming for 25 ps of setup.
  Its own quick extraction read +25.8 ps, the full one +16.9 ps, and it added 891 hold cells.
- **hold-4.** As hold-3 with the macro buffer at the old place, so the chain order alone: 10,424 hold cells,
  skew 35.1 ps, setup +26.5 ps.
- **route-12.** As hold-3 with the macro buffer one level above its nearest leaf buffer. Each macro now clocks
  with the flops that write it (4 ps capture after launch), the upper tree keeps its load, and skew stays at
  35.0 ps. This layout, commit ff5f671, is kept.

============================ ========= ========= ========= ========= ========= =========
Figure                       route-11  hold-1    hold-2    hold-3    hold-4    route-12
============================ ========= ========= ========= ========= ========= =========
hold cells                   14,780    7,676     7,623     8,514     10,424    7,901
\- scan input                6,407     746       733       834       777       765
\- macro pins                4,046     1,159     1,223     1,243     4,530     2,094
\- flop D                    3,250     3,973     3,917     4,677     4,341     3,930
\- flop D behind a port      1,076     1,797     1,749     1,759     775       1,111
cells after routing          90,470    83,184    83,125    84,016    85,885    83,498
cell area (um2)              13,573.6  13,040.8  13,029.6  13,081.5  13,242.6  13,047.2
dclk skew at SS (ps)         34.1      58.5      59.3      59.3      35.1      35.0
setup, flow (ps)             +31.7     +8.0      +16.9     +16.9     +26.5     +28.9
hold, flow (ps)              +7.1      +7.2      +7.3      +7.3      +7.0      +6.8
global-route overflow        2,891     1,253     1,020     1,959     2,015     1,771
router violations            0         0         0         0         0         0
setup, sign-off (ps)         +38.3     not run   not run   not run   not run   +35.0
hold, sign-off (ps)          +6.9      not run   not run   not run   not run   +6.7
power, sign-off (mW)         258.4     not run   not run   not run   not run   257.3
============================ ========= ========= ========= ========= ========= =========

The flow's slacks are on extracted wires at the ECO stage, and the skew is ``make report-clock``'s. Route-11's
flow and report figures were taken again with the present scripts.

Route-12
--------

======================= ====== ======== ========= ====== ======= ======= ======== ===== ===== ===========
Class                   Cells  Area um2 Endpoints Hold   Launch  Capture Capture  CRPR  Slack Slack
                                                  time                   - launch             without
======================= ====== ======== ========= ====== ======= ======= ======== ===== ===== ===========
scan input              765    47.3     519       6.3    142.6   165.6   22.4     -6.6  24.6  4.4
macro data              2,078  151.4    2,012     50.0   143.7   143.5   4.1      -3.6  32.8  -3.4
macro address, enable   16     0.9      16        50.0   142.9   152.5   9.1      -12.5 50.4  2.4
flop D                  3,930  236.0    2,899     6.3    143.5   173.1   29.5     -12.3 22.4  6.3
flop D behind a port    1,111  74.2     431       6.0    141.8   166.0   24.2     0.0   36.6  -9.7
lockup latch            1      0.1      1         2.3    118.4   132.9   14.5     -6.6  24.5  11.1
======================= ====== ======== ========= ====== ======= ======= ======== ===== ===== ===========

What is left answers the macros' 50 ps hold time, the interface's zero minimum input delay, the tree's skew
between leaves on functional paths, and the 1,297 chain steps that still change leaf. The flop D class is the
largest, and more than half of its 2,899 endpoints would meet hold on the routed wires without their cells.
Removing padding that the routed wires no longer need, and a tighter tree, were not tried.

The whole sign-off of route-12 is run signoff-9: SIGNOFF PASS, setup +35.0 ps at SS on a path between two
ranking registers, hold +6.7 ps at FF, 257.3 mW, IR drop 1.63% on VDD and 1.68% on VSS. Against signoff-8
on route-11 that is 3.3 ps less setup and 0.2 ps less hold, with 6,879 fewer hold cells and 526.4 um2 less
cell area.
