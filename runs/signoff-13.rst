Whole sign-off of the release 1.3 layout: SIGNOFF PASS
======================================================

The run was ``signoff run signoff/ldpc_engine.toml -j 8 --record`` at commit 2aeffb0, on the metal stage's
output that the flow builds from that commit (run metal-3: release 1.2's layout, recover-10, with release 1.1's
south pins and 23 hold pads from spare cells, runs/metal-1.rst). It read the bench of that commit, whose twelve
sign-off runs hold the survivor checks of release 1.3 and leave the lanes run to ``make check-lanes``. Two
fresh mutant draws ran beside it. It took 43 min 20 s and ended::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``. A first start of the run at commit e9dcdab was stopped by the
machine's memory limit, with three mutant draws compiling beside it, after its first checks had passed; a
second start was stopped by hand when commit 2aeffb0 added a check to the bench.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
frozen            pass     9 of 9: ports, netlist (54 listed changes: 31 spares in use and the 23 flops behind
                           them), clock tree, logic, placement, base layers, pin order, outline; 0 cells added,
                           removed, resized or moved, 135 nets rerouted
bench             pass     16 of 16, iteration cycles 304; the twelve runs took 37.4 s beside the draws
coverage          pass     3 of 3, lines 99.8% (1,286 of 1,288), branches 99.6% (694 of 697)
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw)
gatesim           pass     24 of 24, on the synthesized and the final netlist
equiv             pass     6 of 6, 19,464 registers and 324 outputs proved equal to the synthesized netlist
slack             pass     36 of 36, setup +46.3 ps at SS (``u_ranking.branch_q[59]`` to ``trio_q[5]``), hold
                           +3.2 ps at FF (``u_state_rf.next_q[917]`` to ``old_q[917]``)
clocks            pass     16 of 16, dclk port skew at most 8.6 ps in func (35.7 ps), clock slew 36.6 ps at TT
power, ir         pass     238.4 mW at TT on the workload run, VDD 1.45%, VSS 1.60% (estimates)
drc, lvs          pass     3 of 3 and 7 of 7, 100 of 496 windows
other checks      pass     lock, size, design, structure, placement, crossings, grid, electrical,
                           parasitics, corners, rtl, macros, routing, exceptions, constrained, sdc, goals
================= ======== ==================================================================================

The checks that are not applicable: antenna (the kit has no antenna rules), rebuilt (no ``[[rebuilt]]`` view is
listed), levels (no macro is a hardened block with a GDS and no netlist), faults (no ``[[fault]]`` is listed) and
record (the figures were written, not compared).

Against signoff-12 on release 1.2:

==================================== ==================== ====================
Figure                               signoff-12           signoff-13
==================================== ==================== ====================
power at TT (mW)                     238.35               238.38
setup at SS (ps)                     +46.3                +46.3
hold at FF (ps)                      +3.0                 +3.2
worst hold path at FF                llr_data[226] input  state_rf old_q[917]
cell area without macros (um2)       13,007.6             13,007.6
wire length (um)                     882,443              883,535
vias                                 903,416              903,772
dclk mean arrival at SS (ps)         308.6                313.1
IR drop VDD / VSS                    1.45% / 1.60%        1.45% / 1.60%
dclk port skew, largest (ps)         11.9 (shift)         11.9 (shift)
clock slew at TT (ps)                36.6                 36.6
==================================== ==================== ====================

The internal path that now sets hold at FF read +3.2 ps in signoff-12 too, and every port path reads above
+4.0 ps. The default draw's survivors are those of signoff-12: 23 (``crossing_reset.sv``), 96 (``load_unit.sv``,
proved by ``make prove-mutants``) and 105 (``ldpc_lane.sv``), whose rows are in *Athyrium-LDPC engine design
review*.
