First placement at full size
============================

The first synthesis took the whole RTL, with the decoder's files still ahead of their commit, through
floorplan, power grid, scan insertion, global placement, stitching and repair. The die came out at 308.88 by
154.44 um, near the 300 by 150 um of the plan, and placed setup met with ideal clocks.

Synthesis
---------

Synthesis gave 77,731 cells, 19,237 of them flops, and 26,575.6 um2 with the 15,364.7 um2 of macros
(11,210.9 um2 of cells). Its own estimate missed the 714 ps clock by 47 ps on the path from the dclk reset
synchronizer to sts_valid, which placement repaired. SLVT was 10.7% of the cells.

The breakdown below is from a second synthesis with every module kept, so its totals (86,350 cells) are above
the flat netlist's. Areas include the macros of a unit.

======================== ======== ==========
Unit                     Cells    Area um2
======================== ======== ==========
lanes                    31,815   3,872
check-state RF           12,865   1,934
V2C FIFO                 7,024    8,648
rotator                  5,818    866
inverse rotator          5,800    864
APP memory               4,272    3,071
registers and crossings  3,176    450
ranking                  2,883    352
load unit                2,048    335
state memory             2,031    4,458
issue                    1,974    257
unload gearbox           1,813    273
unload                   1,540    219
flip memory              1,286    1,026
writeback                942      105
scoreboard               496      73
sequencer                366      47
======================== ======== ==========

Floorplan and placement
-----------------------

======================================== ==================
Figure                                   Value
======================================== ==================
scan-inserted cells and macros           28,325.5 um2
die                                      308.88 x 154.44 um
core                                     304.56 x 150.12 um
starting utilization                     61.95%
placed utilization (with taps, repair)   63.69%
global placement density overflow        0.099
dclk setup, ideal clocks                 +29.2 ps
fclk setup                               +995.5 ps
dclk hold, ideal clocks                  -14.3 ps
======================================== ==================

The worst dclk path runs from the APP write-data register ``u_decoder.u_app.write_data_q`` through about 20
gates of the ranking compare to ``u_decoder.u_ranking.branch_q``. Hold misses sit at the macro inputs, which
the clock tree and hold repair are to mend.

The floorplan check passed all 26 items, among them 16 chains of 1,202 to 1,203 flops with four lockup
latches, and 0 cells within the 2 um macro halos.

Early sign-off
--------------

``signoff run --early`` on the placed DEF failed only the check ``sdc``::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

The functional constraints gave the idle scan ports the command ports' 360 ps, which the locked limits do not
cover in that mode. Cutting them with false paths instead failed ``constrained`` (16 inputs and 16 outputs
without a delay) and ``exceptions`` (the two false paths matched no path). Run place-2 holds the scan inputs
low by case analysis in functional mode and drives each scan output through an AND gate with scan_en, so that
the port is a constant there, as the RTL's tie-low has it.

A bad input
-----------

The floorplan check was run once on a copy of the placed DEF with the first APP macro turned from MY to R0 and
llr_data[0] moved east of llr_data[1]. It failed as it should, with exit status 1::

    FAIL macros/row_orientation: R0 R0 MY R0 MY R0 MY R0 MY R0 MY R0
      llr_data[1] is not east of llr_data[0]
    FAIL pins/north_order: the buffer manager's order from the west corner
    check_floorplan: 26 passed, 2 failed

Not checked
-----------

Clocks are ideal, so port skew, hold after the tree and the slack at sign-off are still open. Global routing
has not been run.
