Sign-off timing passes in both modes
====================================

Run route-5 is the first with shift mode timed and repaired beside functional mode from the clock tree on (run
signoff-1 gives the cause). It was synthesized from the committed RTL of the whole engine: 70,913 cells, 19,430
of them flops, 25,627.1 um2 with the macros. The die is 303.48 by 151.74 um at 62.11% starting utilization,
with 16 chains of 1,214 to 1,215 flops and six lockup latches.

``signoff run signoff/ldpc_engine.toml --only slack`` on its final DEF passed all 36 items in 9 minutes 45
seconds::

    PASS  slack        36 of 36 items passed, 581 s
    figures: period_ns=0.714 setup_slack_ns=0.03155 hold_slack_ns=0.003523

=========== ============ =========== =========== ===========
Mode        Check        SS          TT          FF
=========== ============ =========== =========== ===========
func        setup        +31.6 ps    +118.0 ps   +161.7 ps
func        hold         +16.8 ps    +9.3 ps     +3.5 ps
shift       setup        +1,585 ps   +1,688 ps   +1,746 ps
shift       hold         +16.8 ps    +9.3 ps     +3.5 ps
=========== ============ =========== =========== ===========

The worst functional setup path now runs from the port ``rpl_ready`` to ``u_sequencer.state_q[2]``, within the
360 ps budget of the replay port. The worst hold, 3.5 ps at FF, is a scan step inside the V2C FIFO's staging
registers (``u_fifo.odd_q[530]`` to ``u_fifo.even_q[532]``). Macro paths rest on typical-only views and are
estimates.

================================ ============== ==============
Figure                           route-4        route-5
================================ ============== ==============
sign-off setup, func SS          +29.5 ps       +31.6 ps
sign-off hold, worst             -45.5 ps       +3.5 ps
hold misses at sign-off          27             0
dclk latency at flops            280.7-303.1 ps 258.1-279.7 ps
dclk skew (tree builder)         22.4 ps        21.6 ps
cells (no taps or fill)          99,490         101,325
cell area                        14,618.6 um2   14,661.4 um2
router violations                0              0
equivalence with the RTL         equal          equal
================================ ============== ==============

Global routing left 883 tracks above the adjusted capacity on 819 gcell edges, all within the tracks that
exist, most of them horizontal and over the APP row at the middle of the die, where the rotators cross it
(``congestion.png``). The clock tree, port skew, electrical limits, the power grid, IR drop, DRC and LVS were
not run here.
