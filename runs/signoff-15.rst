Whole sign-off of the release 2.0 layout: SIGNOFF PASS
======================================================

The run was ``signoff run signoff/ldpc_engine.toml -j 8 -D build=build --record`` at commit 0128b50, on the
metal stage's output that the flow builds from that commit (run chain-5, runs/chain-1.rst), with dclk at 625 ps.
It read the bench of release 1.3, which the sign-off bench check runs at 625 ps. It took 15 min 31 s on an
otherwise idle machine and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``, in place of those of signoff-14 (speed-7, release 2.0's first
layout, whose scan chain steps carried 296 hold cells).

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
bench             pass     16 of 16 at 625 ps, iteration cycles 304; the twelve runs took 12.9 s
coverage          pass     3 of 3, lines 99.8% (1,322 of 1,325), branches 99.6% (742 of 745), as in signoff-14
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw)
gatesim           pass     24 of 24, on the synthesized and the final netlist
equiv             pass     6 of 6, 19,464 registers, 324 outputs and 3,494 macro inputs proved equal
slack             pass     36 of 36, setup +19.6 ps at SS (cmd_valid to the sequencer's pin_valid[1]), hold
                           +5.9 ps at FF in func and shift (u_decoder.u_fifo.even_q[29] to odd_q[4] SI)
clocks            pass     dclk port skew at most 9.3 ps in func (window 31.25 ps), clock slew 36.3 ps at TT
power, ir         pass     264.8 mW at TT on the workload run at 625 ps, VDD 1.60%, VSS 1.71% (estimates)
drc, lvs          pass     258 rules on 100 of 496 windows, 0 violations; 7 of 7, 0 of 84,605 nets open
other checks      pass     lock, size, design, structure, placement, crossings, grid, electrical,
                           parasitics, corners, rtl, macros, routing, exceptions, constrained, sdc, goals
================= ======== ==================================================================================

The checks that are not applicable are those of signoff-14: frozen (a new layout), antenna (the kit has no
antenna rules), rebuilt, levels, faults, and record (the figures were written, not compared).

Against signoff-14:

==================================== ==================== ====================
Figure                               signoff-14 (speed-7) signoff-15 (chain-5)
==================================== ==================== ====================
setup at SS (ps)                     +17.0                +19.6
hold at FF (ps)                      +6.5                 +5.9
power at TT (mW)                     264.8                264.8
cells after routing                  81,448               81,681
hold cells (``make report-hold``)    3,208                3,164
hold cells on scan inputs            296                  96
cell area without macros (um2)       13,100.3             13,098.9
wire length (um)                     893,367              895,909
dclk mean arrival SS / TT / FF (ps)  241.1 / 182.7 / 150.8 240.6 / 182.4 / 150.6
IR drop VDD / VSS                    1.60% / 1.71%        1.60% / 1.71%
clock slew at TT (ps)                39.9                 36.3
==================================== ==================== ====================

The clock tree is the same as speed-7's, since the tree is built before the chains are reordered. The wire
grows by 2,542 um (0.3%), from scan steps that reach past the nearest leaf. The worst hold path is now a scan
step at FF, 0.6 ps below signoff-14's worst on a FIFO macro's write data.
