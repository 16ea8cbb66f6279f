Whole sign-off of release 2.2's layout crossing-1: SIGNOFF PASS
===============================================================

The run was ``signoff run signoff/ldpc_engine.toml --record -j 8`` at commit 2348d0d, on the metal stage's
output that ``make metal`` built from the committed flow: release 2.1's layout rebuilt from the base RTL, with
the crossings' request toggles driven from 12 spare cells (run crossing-1). Sign-off read the design's own
synthesis as ``files.synth`` and judged the change with its ``[frozen]`` table from the ECO stage's DEF, and a
``[[fault]]`` entry planted release 2.1's toggle clear. It took 47 min 20 s on an otherwise idle machine and
ended::

    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote its figures to ``runs/signoff.csv``. Against signoff-16 only three moved: setup slack +19.56 to
+19.64 ps, wire length 895,909 to 896,171 um, and the synthesized cells 69,564 to 69,857, since sign-off now
counts the design's synthesis rather than the base layout's. Power (264.78 mW), hold (+5.91 ps at FF), cell
area, placed cells (81,681), clock arrivals and skews are unchanged to the digits printed.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
bench             pass     16 of 16 at 625 ps, iteration cycles 304; the twelve runs took 74 s in all
coverage          pass     3 of 3, lines 99.8%, branches 99.6%
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw); survivors 23
                           ('request & peer_acknowledge_sync' stuck at 0 in the dclk half's request_clear),
                           96 and 105
gatesim           pass     24 of 24, on the synthesized and the final netlist
equiv, rtl        pass     6 of 6 each, the final netlist register by register against the design's synthesis
                           and its RTL, scan_en and test_mode at 0
frozen            pass     10 of 10; cells added, removed, resized and moved 0; nets rerouted 30; the
                           except list allows 14 netlist changes and 2 in the logic
faults            pass     1 of 1: release 2.1's toggle clear fails the bench
slack             pass     36 of 36, setup +19.6 ps at SS, hold +5.9 ps at FF
power, ir         pass     264.8 mW at TT on the workload run, IR drop 1.71% (estimates)
drc, lvs          pass     100 of 496 windows, 0 violations; 7 of 7
other checks      pass     lock, size, design, structure, placement, crossings, grid, electrical,
                           parasitics, corners, macros, routing, exceptions, constrained, sdc, clocks, goals
================= ======== ==================================================================================

The bench's 74 s (against 28.6 s in signoff-16) were taken beside all of the run's other checks on eight
sessions, and the bench adds only 10,914 dclk cycles, so most of the difference is the load; the twelve runs
were not timed alone. Mutant 23 is new with the RTL change and is not caught by the bench; the crossing proof, run by hand with the term stuck at 0 in both halves, found a counterexample in each crossing within 109 s. Not run: the
project checks and the views on this layout, which the release run makes.
