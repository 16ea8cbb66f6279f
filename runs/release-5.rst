Release run of commit 2148ad4: SIGNOFF PASS under the release bars
===================================================================

The repository was cloned at commit 2148ad4 into a fresh folder beside the locked copy of the limits, an empty
``build/`` was linked to a new cache folder, and ``make signoff`` was run. That rebuilt synthesis and every
layout stage to the metal stage's GDS at 625 ps, ran ``signoff run signoff/ldpc_engine.toml -j 8 -D build=build
--release``, the floorplan and scan check on the routed layout, the project checks and the views. It took
73 min 26 s on this machine, with the DRC draw below beside it for most of its sign-off, and exited 0::

    N/A   frozen       the configuration freezes nothing
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: 29 passed, 0 failed
    PASS pins: 836 pins of build/metal/ldpc_engine.def against 836 of the plan, 0 differ, 0 missing, 0 not planned
    LANES every checked class reached at every lane, slot and position
    views: 8 files in build/views

The metal stage's DEF and GDS came out byte for byte those that signoff-14 signed off (run speed-7), and the
ECO stage's DEF equals the metal stage's, since the metal stage moved no pin and padded nothing. The record check
compared the figures with ``runs/signoff.csv`` (signoff-14). The lock check passed.

================================ ===========================================================
Step                             Result
================================ ===========================================================
flow, ECO and metal stages       834 pins placed from the plan, 452 tracks over in the global
                                 route for the detailed router, 0 violations, 0 pins moved
sign-off, release bars           SIGNOFF PASS, 29 checks passed, record 16 of 16
setup, hold                      +17.0 ps at SS, +6.5 ps at FF
power, IR drop                   264.8 mW at TT, VDD 1.60%, VSS 1.71% (estimates)
goals                            die 45,886 um2, iteration 304 cycles
bench                            16 of 16 at 625 ps; the twelve runs took 51 s beside the DRC draw
mutants                          default draw 29 of 30 and 18 of 20
floorplan and scan check         29 of 29
project checks                   pins against the plan, scan shift (16 chains intact),
                                 four-state reset on RTL and gates, register-file, clock,
                                 hold-cell, spare-cell and power reports, FIFO bench, lane
                                 count, nine mutant proofs
spare cells                      74 groups, none in use, farthest flop 22.6 um
hold cells                       3,208
power report                     208.3 mW from Liberty; SLVT 13.5% of the cells
views                            GDS, LEF, netlist, SPEF, func and shift SDC, Liberty SS and FF
================================ ===========================================================

The views' mean clock arrivals, the origin of the port budgets, are 218.9 ps (dclk) and 159.3 ps (fclk) at SS
and 141.1 ps and 106.1 ps at FF, against release-4's 296.9, 206.4, 177.5 and 130.7 ps for release 1.3. The
views' netlist is the metal stage's, byte for byte.

DRC draw
--------

Beside the release run, ``signoff run signoff/ldpc_engine.toml --only drc --seed 20261234 -j 2`` ran the deck on
100 other windows of release 2.0's GDS (the same file, byte for byte) and passed, 3 of 3 items, in 3,445 s.
signoff-14 and the release run both check the default draw's 100 windows, so with this draw at most 200 of the
496 windows have been checked on release 2.0, fewer where the two draws overlap; the rest have not.

After the release
-----------------

CI ran ``.ci/run`` in a fresh clone of commit 749d80e (release 2.0's flow, RTL and constraints with the
release's records) with an empty HOME and passed in 561 s (9 min 21 s). Its layout half rebuilt every stage to the
metal stage with the flow's final setup +15.0 ps and hold +7.0 ps (no negative slack), and proved the routed
netlist equivalent to the RTL, and the floorplan check passed 29 of 29 on the routed and resized databases. Its
function half passed lock, design (14 of 14), bench (16 of 16), coverage and mutants.

On the same commit, with nothing else running on the machine, ``signoff run signoff/ldpc_engine.toml -j 8 --only
lock,bench`` (run bench-alone) passed 16 of 16 and gave 11.2 s of simulation for the twelve sign-off runs
(figure rtl_simulation_s), against the 40 s that the bench must stay within. The earlier figures of 37.4 to
55.0 s were taken with the machine shared.
