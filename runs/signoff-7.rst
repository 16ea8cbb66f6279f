Whole sign-off run: SIGNOFF PASS
================================

The run was ``signoff run signoff/ldpc_engine.toml -j 6 --record``, alone on the machine, on the layout that the flow
built from commit 2d72f26 (run route-10: 68,481 cells after synthesis, 93,657 after routing, 0 router
violations, flow slack +11.0 ps setup and +6.2 ps hold, nothing for the ECO stage to repair). The run took 49
minutes and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``, against which later runs are compared.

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
power             pass     4 of 4, 262.3 mW at TT on the workload run
exceptions        pass     3 of 3, 11 exceptions on 720 endpoints
constrained       pass     19 of 19
clocks            pass     16 of 16
sdc               pass     21 of 21
rtl               pass     6 of 6, final netlist against the RTL
macros            pass     15 of 15
ir                pass     2 of 2, VDD 1.75%, VSS 1.74%
gatesim           pass     18 of 18, synthesized and final netlists from three random starts and all ones
drc               pass     3 of 3, the deck's 258 rules on 100 of the die's 496 windows
goals             pass     1 of 1
================= ======== ==================================================================================

Timing
------

================= ================= =============== ====================================================
Check             Corner            Slack           Path
================= ================= =============== ====================================================
func setup        SS                +4.8 ps         cmd_max_iter[5] to the sequencer's max_iter_q[0]
func setup        TT                +106.0 ps       the same path
func hold         SS                +15.9 ps        a lane's magnitude register to a FIFO register's SI
func hold         TT                +10.0 ps        load unit to the ranking's trio_column_q[3] SI
func hold         FF                +5.8 ps         state register file, QN to SI
shift setup       SS                +2,277.9 ps     lockup latch to the fclk reset synchronizer's SI
dclk port skew    SS                12.0 ps         of the 35.7 ps window, 727 port registers
clock slew        TT                40.8 ps         at most 60 ps, 19,436 clock pins
================= ================= =============== ====================================================

The worst setup path is a command input within its port budget, not a register-to-register path. The flow's
own extracted timing gave +11.0 ps as its worst setup slack, 6 ps more than sign-off's.

Power and IR drop
-----------------

The workload run draws 262.3 mW at TT. The worst static drop is 12.3 mV on VDD (1.75%) and 12.2 mV on VSS
(1.74%), both at a clock buffer of the APP row's macros (78.6, 134.7 um), against 3%. Both figures rest on the
SRAM macros' typical-only Liberty power plus the specification's 2.5 and 3.5 mW a macro, so they are
estimates.

DRC
---

The deck ran on 100 of the die's 496 windows, drawn by the run's seed. Markers of 14 rules that the kit's own
blocks break too (75,773 of them) are not judged. The fakeram macros have no layout and stand as their LEF
pins.
