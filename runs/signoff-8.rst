Whole sign-off run on route-11: SIGNOFF PASS
============================================

The run was ``signoff run signoff/ldpc_engine.toml -j 6 --record`` on the layout that the flow built from commit
93ac939 (run route-11: 68,481 cells after synthesis, 90,470 after routing, 0 router violations, flow slack
+31.7 ps setup and +7.1 ps hold, nothing for the ECO stage to repair). The run took 62 minutes, with the
project checks and the views run beside it for part of the time, and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv`` in place of signoff-7's, and later runs are compared with them.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
lock              pass     2 of 2
design            pass     14 of 14
size              pass     68,353 logic cells of the 164,000 planned
structure         pass     7 of 7, with the 6 lockup latches and 29 unread bus bits listed
placement         pass     4 of 4, every cell within 12.42 um of a tap
crossings         pass     6 of 6
bench             pass     13 of 13, iteration cycles 304
coverage          pass     3 of 3, lines 99.8%, branches 99.6%
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught
grid              pass     7 of 7
lvs               pass     7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
electrical        pass     13 of 13
parasitics        pass     3 of 3
slack             pass     36 of 36, func and shift at SS, TT and FF
corners           pass     11 of 11
equiv             pass     6 of 6, final netlist against synthesis, scan_en and test_mode at 0
routing           pass     6 of 6, 0 opens, 0 shorts, 0 rule violations
power             pass     4 of 4, 258.4 mW at TT on the workload run
exceptions        pass     3 of 3, 11 exceptions on 720 endpoints
constrained       pass     19 of 19
clocks            pass     16 of 16
sdc               pass     21 of 21
rtl               pass     6 of 6, final netlist against the RTL
macros            pass     15 of 15
ir                pass     2 of 2, VDD 1.64%, VSS 1.68%
gatesim           pass     18 of 18, synthesized and final netlists from three random starts and all ones
drc               pass     3 of 3, the deck's 258 rules on 100 of the die's 496 windows
goals             pass     1 of 1
================= ======== ==================================================================================

Timing
------

================= ================= =============== ====================================================
Check             Corner            Slack           Path
================= ================= =============== ====================================================
func setup        SS                +38.3 ps        cmd_max_iter[5] to the sequencer's max_iter_q[0]
func setup        TT                +122.1 ps       sts_ready to the sequencer's state_q[1]
func hold         SS                +20.7 ps        snapshot register to a ranking register's SI
func hold         TT                +12.1 ps        snapshot register to snapshot register, QN to SI
func hold         FF                +6.9 ps         the same path
shift setup       SS                +2,272.7 ps     lockup latch to an AHB-Lite read data register's SI
dclk port skew    SS                8.9 ps          of the 35.7 ps window, 727 port registers
clock slew        TT                34.5 ps         at most 60 ps, 19,436 clock pins
================= ================= =============== ====================================================

The worst setup path at SS is a command input within its port budget, not a register-to-register path. The
flow's own extracted timing gave +31.7 ps as its worst setup slack. Signoff-7 on route-10 had +4.8 ps setup
and +5.8 ps hold on the same checks.

Power and IR drop
-----------------

The workload run draws 258.4 mW at TT. The worst static drop is 11.4 mV on VDD (1.64%), at a clock buffer of
the APP row's macros (78.9, 135.8 um), and 11.8 mV on VSS (1.68%), at flip-history macro 1, against 3%. Both figures rest on the
SRAM macros' typical-only Liberty power plus the specification's 2.5 and 3.5 mW a macro, so they are
estimates.

DRC
---

The deck ran on 100 of the die's 496 windows, drawn by the run's seed. Markers of 14 rules that the kit's own
blocks break too (78,247 of them) are not judged. On route-10, ``--only drc`` with seeds 2 and 3 drew two
more sets of 100 windows, which may overlap, and both passed. The fakeram macros have no layout and stand as their LEF
pins.
