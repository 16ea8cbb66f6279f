Whole sign-off of the release 2.0 layout: SIGNOFF PASS
======================================================

The run was ``signoff run signoff/ldpc_engine.toml -j 8 -D build=build --record`` at commit af35ffe, on the
metal stage's output that the flow builds from that commit (run speed-7, runs/speed-1.rst), with dclk at 625 ps.
It read the bench of release 1.3, which the sign-off bench check runs at 625 ps. It took 49 min 1 s, with the
project's power, clock, hold, register-file and spare reports run beside it, and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
bench             pass     16 of 16 at 625 ps, iteration cycles 304; the twelve runs took 55.0 s
coverage          pass     3 of 3, lines 99.8% (1,322 of 1,325), branches 99.6% (742 of 745); not reached:
                           the sequencer's default state branch and one ROM line, as in release 1.3
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw)
gatesim           pass     on the synthesized and the final netlist, from three random starts and all ones
equiv             pass     6 of 6, 19,464 registers, 324 outputs and 3,494 macro inputs proved equal
slack             pass     36 of 36, setup +17.0 ps at SS (cmd_valid to the sequencer's trial_q[0]), hold
                           +6.5 ps at FF in func and shift
clocks            pass     dclk port skew at most 9.3 ps (window 31.25 ps), clock slew 39.9 ps at TT
power, ir         pass     264.8 mW at TT on the workload run at 625 ps, VDD 1.60%, VSS 1.71% (estimates)
drc, lvs          pass     258 rules on 100 of 496 windows, 0 violations; 7 of 7, 0 of 84,373 nets open
other checks      pass     lock, size, design, structure, placement, crossings, grid, electrical,
                           parasitics, corners, rtl, macros, routing, exceptions, constrained, sdc, goals
================= ======== ==================================================================================

The checks that are not applicable: frozen (release 2.0 is a new layout, and the configuration freezes nothing),
antenna (the kit has no antenna rules), rebuilt (no ``[[rebuilt]]`` view is listed), levels (no macro is a
hardened block with a GDS and no netlist), faults (no ``[[fault]]`` is listed) and record (the figures were
written, not compared).

Against signoff-13 on release 1.3:

==================================== ==================== ====================
Figure                               signoff-13 (714 ps)  signoff-14 (625 ps)
==================================== ==================== ====================
setup at SS (ps)                     +46.3                +17.0
hold at FF (ps)                      +3.2                 +6.5
power at TT (mW)                     238.4                264.8
energy a dclk cycle (pJ)             170.2                165.5
cells after synthesis                68,139               69,564
cells after routing                  80,389               81,448
cell area without macros (um2)       13,007.6             13,100.3
wire length (um)                     883,535              893,367
vias                                 903,772              928,881
dclk mean arrival at SS (ps)         313.1                241.1
dclk mean arrival at FF (ps)         185.5                150.8
IR drop VDD / VSS                    1.45% / 1.60%        1.60% / 1.71%
clock slew at TT (ps)                36.6                 39.9
==================================== ==================== ====================

The SLVT clock tree and repair at 625 ps take the dclk insertion down by 72 ps at SS. The default draw's
survivors are release 1.3's: 23 (``crossing_reset.sv``), 96 (``load_unit.sv``, proved by ``make
prove-mutants``) and 105 (``ldpc_lane.sv``), whose rows are in *Athyrium-LDPC engine design review*.
