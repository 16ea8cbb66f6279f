Whole sign-off run on spares-2: SIGNOFF PASS
============================================

The run was ``signoff run signoff/ldpc_engine.toml -j 8 --record`` on the layout that the flow built from commit
4b3a8fb (run spares-2: route-12's netlist and placement with 76 groups of spare cells, 68,481 cells after
synthesis, 83,744 after routing, 7,268 hold cells, 0 router violations, flow slack +19.8 ps setup and +7.0 ps
hold, nothing for the ECO stage to repair), with the twelve bench runs of commit ff09135. The flow rebuilt in
the main build folder gave a DEF equal byte for byte to that of spares-2's own folder. The run took 46 min 55 s,
with a mutant draw on 4 jobs beside it for its last 35 minutes, and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv`` in place of signoff-9's.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
lock              pass     2 of 2
design            pass     14 of 14
size              pass     68,353 logic cells of the 164,000 planned
structure         pass     7 of 7, with the 6 lockup latches and 29 unread bus bits listed; no spare listed
placement         pass     4 of 4, every cell within 12.42 um of a tap, 65.4% utilization
crossings         pass     6 of 6
bench             pass     16 of 16, twelve runs in 25.2 s, iteration cycles 304
coverage          pass     3 of 3, lines 99.8%, branches 99.6%
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw)
grid              pass     7 of 7
lvs               pass     7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
electrical        pass     13 of 13
parasitics        pass     3 of 3
slack             pass     36 of 36, func and shift at SS, TT and FF
corners           pass     11 of 11
equiv             pass     6 of 6, final netlist against synthesis, scan_en and test_mode at 0
routing           pass     6 of 6, 0 opens in 86,775 signal nets, 0 shorts, 0 rule violations
power             pass     4 of 4, 257.3 mW at TT on the workload run
exceptions        pass     3 of 3, 11 exceptions on 720 endpoints
constrained       pass     19 of 19
clocks            pass     16 of 16
sdc               pass     21 of 21
rtl               pass     6 of 6, final netlist against the RTL
macros            pass     15 of 15
ir                pass     2 of 2, VDD 1.63%, VSS 1.68%
gatesim           pass     24 of 24, synthesized and final netlists from three random starts and all ones
drc               pass     3 of 3, the deck's 258 rules on 100 of the die's 496 windows
goals             pass     2 of 2, die area 45,886 um2 (at most 45,900), iteration 304 cycles (at most 330)
================= ======== ==================================================================================

Timing
------

================= ================= =============== ====================================================
Check             Corner            Slack           Path
================= ================= =============== ====================================================
func setup        SS                +34.4 ps        sts_ready to the sequencer's state_q[3]
func setup        TT                +114.6 ps       sts_ready to the sequencer's state_q[2]
func hold         SS                +22.0 ps        snapshot register to snapshot register, QN to SI
func hold         FF                +6.9 ps         snapshot held_data[202] to held_data[201], QN to SI
shift setup       SS                +2,263.5 ps     lockup latch to the fclk reset synchronizer's SI
dclk port skew    SS                16.4 ps         of the 35.7 ps window, 727 port registers
clock slew        TT                43.0 ps         at most 60 ps, at spare flop spare_3_0_far1_0
================= ================= =============== ====================================================

Setup at SS is 34.4 ps and hold at FF 6.9 ps, above the 25 ps and 5 ps that the flow's repair aims for.
Against signoff-9 on route-12, setup is 0.6 ps less and hold 0.2 ps more. The worst setup path is the
command-status input sts_ready into the sequencer, whose budget counts from the mean arrival at the port
registers. The tree came out with its port registers at 305 ps of insertion (route-12: 283 ps) once
legalization had moved the flops slightly around the fixed groups, and the sequencer's leaf clocks about
40 ps ahead of that mean. No spare cell lies on the path. The flow's own extracted figure is +19.8 ps, below
its 25 ps aim, for the same path. The clock slew at TT rose from 30.8 to 43.0 ps at the far spare flop
spare_3_0_far1_0, whose clock pin hangs on the leaf net of its nearest flop, and the dclk port skew from 8.1
to 16.4 ps; both stay within their limits.

Power and IR drop
-----------------

The workload run draws 257.3 mW at TT, as in signoff-9, with 11.3 mW in the clock network. The worst static
drop is 11.4 mV on VDD (1.63%), at APP macro 2, and 11.8 mV on VSS (1.68%), at flip-history macro 1, against
3%. Both figures rest on the SRAM macros' typical-only Liberty power plus the specification's 2.5 and 3.5 mW
a macro, so they are estimates.

DRC
---

The deck ran on 100 of the die's 496 windows, drawn by the run's seed. Markers of 15 rules that the kit's own
blocks break too (76,517 of them) are not judged. The fakeram macros have no layout and stand as their LEF
pins.

Mutants
-------

The default draw's survivors are those of signoff-9: mutant 24 (``crossing_reset.sv`` line 52), mutant 96
(``load_unit.sv`` line 95) and mutant 105 (``ldpc_lane.sv`` line 88). *Athyrium-LDPC engine design review*,
findings after release 1.0, gives for each whether it is equivalent or what keeps a test from it.
