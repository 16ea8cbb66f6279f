Whole sign-off of release 2.0's layout with release 2.1's bench: SIGNOFF PASS
=============================================================================

The run was ``signoff run signoff/ldpc_engine.toml --record`` at commit d7b4cf1, on the metal stage's output
that ``make metal`` rebuilt from the committed flow on a new machine (layout chain-5 of release 2.0, flow commit
0128b50, unchanged since). It read the bench of commit d7b4cf1, which adds limits cases 34 to 59, pins cases 9
to 71, the turned trials of backpressure and reset_f's two-edge resets to release 2.0's bench. It took 21 min 29 s
beside other jobs (load average up to 22) and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The files that signoff-15 read were not kept on the new machine, so the layout's bytes could not be compared
with them. The rebuilt metal stage's DEF and GDS have these SHA-256 digests, against which later runs compare::

    905df33979c87e111d9208085e1ecb7400b6b2b171edcb137f9514637d1c86a4  build/metal/ldpc_engine.def
    2b7a90dfa4a03c8140fd25c8247c75954bb5cd27864eb0ba918c986983b52c8c  build/metal/ldpc_engine.gds

It wrote its figures to ``runs/signoff.csv``, and every one of them equals signoff-15's, so the file is
unchanged. Among the report's other figures, the cell area (13,098.92 um2), placed cells (81,681), wire length
(895,908.7 um), vias (933,760), setup and hold slack at every corner and mode, clock arrivals and power
equal signoff-15's to the digits printed.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
bench             pass     16 of 16 at 625 ps, iteration cycles 304; the twelve runs took 28.6 s
coverage          pass     3 of 3, lines 99.8% (1,322 of 1,325), branches 99.6% (742 of 745)
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw), survivors 23,
                           96 and 105 as in signoff-15
gatesim           pass     24 of 24, on the synthesized and the final netlist
equiv             pass     6 of 6, 324 of 324 outputs proved equal to the synthesized netlist
slack             pass     36 of 36, setup +19.6 ps at SS (cmd_valid to the sequencer's pin_valid[1]), hold
                           +5.9 ps at FF
power, ir         pass     264.8 mW at TT on the workload run, VDD 1.60%, VSS 1.71% (estimates)
drc, lvs          pass     100 of 496 windows, 0 violations; 7 of 7
other checks      pass     lock, size, design, structure, placement, crossings, grid, electrical,
                           parasitics, corners, rtl, macros, routing, exceptions, constrained, sdc, clocks,
                           goals
================= ======== ==================================================================================

The bench check took 104 s with its compile, against about 50 s for release 2.0's bench on the same machine
alone, and the mutant check 1,236 s. Limits case 60 was added to the bench after this run (commit 88e4dcc).
