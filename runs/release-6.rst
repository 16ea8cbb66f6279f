Release 2.0 from a fresh clone: SIGNOFF PASS
============================================

Release 2.0 is commit 2a0836a. A fresh clone of it with an empty ``build/`` ran ``make signoff`` in 27 min 27 s
on an otherwise idle machine (8 threads): every stage from synthesis to the metal stage, the whole sign-off
under the release bars, the project checks and the views. It ended::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: 8 files in build/views

The record check compared the run's figures with signoff-15's in ``runs/signoff.csv`` and passed. The metal
stage's DEF and GDS are byte-identical to those that signoff-15 read.

================================ ===========================================================
Item                             Result
================================ ===========================================================
sign-off, release bars           SIGNOFF PASS, 29 checks passed, record among them
setup, hold                      +19.6 ps at SS, +5.9 ps at FF
power, IR drop                   264.8 mW at TT, VDD 1.60%, VSS 1.71% (estimates)
DRC                              100 windows of the default draw, 0 violations
floorplan and scan check         29 of 29; 16 chains of 1,214 to 1,215 flops
project checks                   pins (836 of 836 equal to the plan), scan shift, four-state
                                 reset, register-file, clock, hold-cell, spare-cell and power
                                 reports, FIFO bench, lane count, nine mutant proofs
register file                    1,633.8 um2; R0 +77.4, R1 +68.5, R2 +41.3, W0 +251.4,
                                 W1 +221.6 ps at SS
clock report                     dclk insertion 237.6 to 274.9 ps at SS (mean 258.1), skew
                                 37.3 ps; port registers spread 16.3 ps against 31.2 ps
SLVT                             11,584 cells, 14.2%, 0.137 mW of leakage at TT
views                            GDS, LEF, netlist, SPEF, func and shift SDC, Liberty SS and FF
================================ ===========================================================

The views' mean clock arrivals, the origin of the port budgets, are 219.2 ps (dclk) and 158.9 ps (fclk) at SS
and 141.4 ps and 105.8 ps at FF.

DRC draw
--------

Beside the release run, ``signoff run signoff/ldpc_engine.toml --only drc --seed 20261222 -j 2`` ran the deck on
100 other windows of the same GDS and passed, 3 of 3 items, in 1,078 s. With the default draw, at most 200 of
the 496 windows have been checked on this layout.

Release 2.0's first candidate, commit 2148ad4 with layout speed-7 (runs/release-5.rst), also passed from a
fresh clone. It was replaced before hand-off by this layout, whose scan chain steps carry 96 hold cells in
place of 296 (runs/chain-1.rst).
