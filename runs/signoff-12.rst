Whole sign-off of the release 1.2 layout: SIGNOFF PASS
======================================================

The run was ``signoff run signoff/ldpc_engine.toml -j 8 --record`` at commit 3debd5d, on the layout that the
flow builds from that commit (run recover-10: the RTL with macro clock gates of commit 29c0ac9, the hold recovery
and the floorplan of congestion-2), with the bench locked at commit 91e1094. It took 47 min 15 s and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``, which the release bars compare against from now on.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
bench             pass     16 of 16, iteration cycles 304; the check notes that the twelve runs took 47 s
coverage          pass     3 of 3, lines 99.8% (1,286 of 1,288), branches 99.6% (694 of 697)
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw)
gatesim           pass     24 of 24, on the synthesized and the final netlist
equiv             pass     6 of 6, 19,464 registers and 3,494 macro inputs proved equal to the synthesized netlist
slack             pass     36 of 36, setup +46.3 ps at SS (``u_ranking.branch_q[59]`` to ``trio_q[5]``), hold
                           +3.0 ps at FF (``llr_data[226]`` into ``u_load_unit.beat_data[226]``)
clocks            pass     16 of 16, dclk port skew at most 8.6 ps in func (35.7 ps), clock slew 36.6 ps at TT
power, ir         pass     238.4 mW at TT on the workload run, VDD 1.45%, VSS 1.60% (estimates)
drc, lvs          pass     3 of 3 and 7 of 7
other checks      pass     lock, size, design, structure, placement, crossings, grid, electrical,
                           parasitics, corners, rtl, macros, routing, exceptions, constrained, sdc, goals
================= ======== ==================================================================================

Against signoff-10 on release 1.1:

==================================== ============ ============
Figure                               signoff-10   signoff-12
==================================== ============ ============
power at TT (mW)                     257.3        238.4
of it from Liberty (mW)              199.3        180.4
of it in the macros' Liberty (mW)    125.9        105.6
setup at SS (ps)                     +34.4        +46.3
hold at FF (ps)                      +6.9         +3.0
cell area without macros (um2)       13,127.1     13,007.6
wire length (um)                     871,712      882,443
synthesized cells                    68,481       68,139
IR drop VDD / VSS                    1.63% / 1.68% 1.45% / 1.60%
dclk port skew, largest (ps)         16.4         11.9 (shift; 8.6 in func)
clock slew at TT (ps)                43.0         36.6
==================================== ============ ============

Hold
----

The worst hold at FF, +3.0 ps, is below the 5 ps that the recovery aimed to keep. It is an input path from the
north edge, ``llr_data[226]`` through its port buffer into ``u_load_unit.beat_data[226]``, whose minimum input
delay is zero at the mean clock arrival of the port registers. The flow repairs hold to 5 ps on its own timing
and read this path at +5.1 ps in the ECO stage, 2.1 ps more than sign-off. Release 1.1 kept +6.9 ps because its
hold repair also padded endpoints that met the margin (runs/hold-2.rst), which release 1.2 no longer does. Hold
is met at every corner in both modes, and the worst hold at TT (+9.4 ps) and at SS (+17.0 ps) lies between
registers. The 2.1 ps between the flow and sign-off on this port path was not traced further (runs/slack-1.rst found
0.5 ps on another port input), and no run of this release repaired to a larger port margin.

The default draw of the mutant check has moved by one number at the first survivor, since the RTL of the macro
wrappers changed: its survivors are 23 (``crossing_reset.sv``, the former 24), 96 and 105, whose rows are in
*Athyrium-LDPC engine design review*.
