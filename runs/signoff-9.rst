Whole sign-off run on route-12: SIGNOFF PASS
============================================

The run was ``signoff run signoff/ldpc_engine.toml -j 8 --record`` on the layout that the flow built from commit
ff5f671 (run route-12: 68,481 cells after synthesis, 83,498 after routing, 7,901 hold cells, 0 router
violations, flow slack +28.9 ps setup and +6.8 ps hold, nothing for the ECO stage to repair). The locked limits
now carry the outline goal. The run took 42 minutes, with the project checks and reports beside it for a few of them,
and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv`` in place of signoff-8's.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
lock              pass     2 of 2
design            pass     14 of 14
size              pass     68,353 logic cells of the 164,000 planned
structure         pass     7 of 7, with the 6 lockup latches and 29 unread bus bits listed
placement         pass     4 of 4, every cell within 12.42 um of a tap, 65.2% utilization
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
routing           pass     6 of 6, 0 opens in 87,596 signal nets, 0 shorts, 0 rule violations
power             pass     4 of 4, 257.3 mW at TT on the workload run
exceptions        pass     3 of 3, 11 exceptions on 720 endpoints
constrained       pass     19 of 19
clocks            pass     16 of 16
sdc               pass     21 of 21
rtl               pass     6 of 6, final netlist against the RTL
macros            pass     15 of 15
ir                pass     2 of 2, VDD 1.63%, VSS 1.68%
gatesim           pass     18 of 18, synthesized and final netlists from three random starts and all ones
drc               pass     3 of 3, the deck's 258 rules on 100 of the die's 496 windows
goals             pass     2 of 2, die area 45,886 um2 (at most 45,900), iteration 304 cycles (at most 330)
================= ======== ==================================================================================

Timing
------

================= ================= =============== ====================================================
Check             Corner            Slack           Path
================= ================= =============== ====================================================
func setup        SS                +35.0 ps        ranking register branch_q[215] to trio_q[31]
func setup        TT                +123.1 ps       sts_ready to the sequencer's state_q[3]
func hold         SS                +16.0 ps        FIFO odd_q[357] to even_q[306], QN to SI
func hold         TT                +11.8 ps        snapshot register to snapshot register, QN to SI
func hold         FF                +6.7 ps         the same path
shift setup       SS                +2,276.3 ps     lockup latch to an AHB-Lite read data register's SI
dclk port skew    SS                8.1 ps          of the 35.7 ps window, 727 port registers
clock slew        TT                30.8 ps         at most 60 ps, 19,436 clock pins
================= ================= =============== ====================================================

Against signoff-8 on route-11, setup is 3.3 ps less and hold 0.2 ps less. The worst setup path is now between
two ranking registers, where signoff-8's was a command input that hold cells had lengthened. Cell area fell by
526.4 um2, power by 1.1 mW and wire length from 886,893 to 870,176 um. The flow's extracted timing gave +28.9
ps as its worst setup slack.

Power and IR drop
-----------------

The workload run draws 257.3 mW at TT. The worst static drop is 11.4 mV on VDD (1.63%), at APP macro 2
(67.5, 120.6 um), and 11.8 mV on VSS (1.68%), at flip-history macro 1 (185.5, 120.2 um), against 3%. Both
figures rest on the SRAM macros' typical-only Liberty power plus the specification's 2.5 and 3.5 mW a macro,
so they are estimates.

DRC
---

The deck ran on 100 of the die's 496 windows, drawn by the run's seed. Markers of 14 rules that the kit's own
blocks break too (77,022 of them) are not judged. The fakeram macros have no layout and stand as their LEF
pins.

Mutants
-------

The three survivors are those of signoff-8: mutant 24 (``crossing_reset.sv`` line 52, ``pending | request``
stuck at 0), mutant 96 (``load_unit.sv`` line 95, ``!rst_n`` stuck at 0 in the column mask) and mutant 105
(``ldpc_lane.sv`` line 88, ``sub_valid`` stuck at 1 in one lane's sign buffer).
