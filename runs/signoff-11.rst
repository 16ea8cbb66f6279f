Whole sign-off run on main's bench: SIGNOFF PASS
===============================================

The run was ``signoff run signoff/ldpc_engine.toml -j 8 --record`` at commit add63fb, on the layout of release
1.1 and with the bench that main holds after the release: the runs of commit ba4dd94 and limits cases 17 to
32 of commit 2680da1. The layout was rebuilt on a new machine by a clean CI run of commit 6380198, whose flow
inputs are those of spares-2, and ``make eco`` in the main build folder found every stage up to date. The
run took 47 min 27 s with nothing beside it and ended::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals signoff-10's, so the file is unchanged and the
layout is the release's in each measured figure.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
bench             pass     16 of 16, iteration cycles 304; the check notes that the twelve runs took 44 s
coverage          pass     3 of 3, lines 99.8% (1,286 of 1,288), branches 99.6% (694 of 697)
mutants           pass     29 of 30 caught, 18 of 20 control mutants caught (default draw)
gatesim           pass     24 of 24
slack             pass     36 of 36, setup +34.4 ps at SS (sts_ready into the sequencer), hold +6.9 ps at FF
clocks            pass     16 of 16, dclk port skew 16.4 ps of 35.7 ps, clock slew 43.0 ps at TT
power, ir         pass     257.3 mW at TT on the workload run, VDD 1.63%, VSS 1.68% (estimates)
drc               pass     3 of 3, 100 of the die's 496 windows
other checks      pass     lock, size, design, structure, placement, crossings, grid, equiv, lvs,
                           electrical, parasitics, corners, rtl, macros, routing, exceptions,
                           constrained, sdc, goals
================= ======== ==================================================================================

The bench check passes with a note that the twelve runs took 44 s in all, over the 40 s beyond which it
warns that the gate-level and mutant checks slow down. In signoff-10, with the runs of commit ff09135, the
same check took 25.2 s. The runs were measured one after another on the same machine at a load average near
2 with the binary of a separate bench check: 34.9 s in all, limits the longest at 6.2 s, then pins 5.9 s,
trials 4.4 s, load_errors 4.3 s and backpressure 4.2 s. The gate-level check ended 30 minutes and the
mutant check 43 minutes into the run.

The default draw's survivors are those of signoff-10: mutants 24, 96 and 105, whose rows are in *Athyrium-LDPC
engine design review*. The fresh draws of the same bench are in runs/mutants-1.rst.
